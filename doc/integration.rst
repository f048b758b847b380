.. ============================================================================
.. integration.rst    Notes for integrating the buffer into the tile
.. ============================================================================

===============================
Kiskadee-PSB Partial-Sum Buffer
===============================

-----------------
Integration Notes
-----------------

1 Hand-off views
================

The block is delivered as the top level ``kiskadee_psb`` with the slice
``psb_slice`` hardened inside it four times. ``make handoff`` rebuilds both
levels from the checkout, writes the constraints of section 1.1 and copies
the files below into ``build/handoff/psb_slice`` and
``build/handoff/kiskadee_psb``. It then runs the checks of sections 1.1 and
1.2 on the copies and writes ``MANIFEST.tsv``, which lists each file with
its checksum, the commit that made it and the run named on the command line
(``HANDOFF_RUN``). A level is handed off only if its sign-off report says
PASS on the very DEF that is copied, and the manifest is written only once
every check has passed. None of these files is kept in the repository.

In run R24 the whole target was run after ``make signoff`` in the same
clean checkout. It wrote 22 files, and the checksums of both levels' DEF
and GDS, the slice's abstract and timing views and the constraints equal
those of the files that the two sign-off runs read. The manifest marks the
commit as modified, because the record of that run's figures had just been
written into runs/signoff.csv of the checkout. In run R26 the target was
run again on the layouts of run R24, with the checks of sections 1.1 and
1.2. It rebuilt no layout stage and wrote 38 files. In run R31 the folders
of both releases were built in one clean checkout after its sign-off runs,
38 files each, with every check of sections 1.1 and 1.2 passing.

The files of each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - View
     - Files
     - Use and check
   * - Slice abstract
     - ``psb_slice.lef``
     - Read by the top's placement, routing and GDS merge. The top's DRC and
       LVS read the slice's own GDS, not the abstract.
   * - Slice timing views, SS, TT and FF
     - ``psb_slice_{SS,TT,FF}.lib``
     - The top's sign-off timing reads them. Flat timing of the top with the
       four slices' netlists and parasitics checks the same paths without
       them.
   * - Slice netlist, database, GDS
     - ``psb_slice.{v,odb,def,gds}``
     - The slice's sign-off (equivalence with the RTL, gate-level bench, DRC,
       LVS, timing on its own extraction).
   * - Parasitics of each level
     - ``psb_slice.spef``, ``kiskadee_psb.spef``
     - Sign-off's own extraction of the level, which serves every corner,
       since the kit has one set of extraction rules (section 1.1).
   * - Top abstract
     - ``kiskadee_psb.lef``
     - Read back in a minimal die at SS and FF (section 1.2).
   * - Top timing views, SS, TT and FF
     - ``kiskadee_psb_{SS,TT,FF}.lib``
     - SS and FF read back in a minimal die and compared with the top's own
       timing (section 1.2). Written as the slice's are, one corner a
       session and from constraints without driving cells.
   * - Top netlist, database, GDS
     - ``kiskadee_psb.{v,odb,def,gds}``
     - The top's sign-off, with the open items that the README lists.
   * - Constraints by mode and corner
     - ``LEVEL.{func,shift}.{SS,TT,FF}.sdc`` of each level
     - For the die's timing. Each file stands alone and gives sign-off's
       worst slack of its level, mode and corner within 1 ps (section 1.1).
   * - Constraints by mode
     - ``*.func.sdc``, ``*.shift.sdc`` of each level
     - What the flow and sign-off read, as committed. They source the sign-off
       command's SDC procedures by their install path, so they cannot be read
       on another machine.
   * - Check reports
     - ``sdc_check.txt`` of each level, ``view_readback_{SS,FF}.txt``
     - The figures of sections 1.1 and 1.2, from the run that made the
       folder.

The abstract of the top is 359.154 um by 324.81 um, the bounding box of the
L outline. Its blockages cover the L on every layer up to M9 and leave the
notch free for the router. OpenROAD reads it as one macro with 40 blockage
rectangles (checked on run R14's database).

1.1 Constraints by mode and corner
----------------------------------

The committed constraints count every port delay from the mean clock
arrival at the level's own registers, and a procedure of the sign-off command
picks the register nearest that mean as a reference pin while they are
read. The hand-off constraints are written from the signed-off layout
instead, one file for each mode and corner. The DEF, the corner's
libraries, the level's parasitics and the mode's SDC are read as sign-off
reads them, and the timer's constraints are written out with each reference
replaced by a number. An input delay then holds the reference register's
late clock arrival under ``-max`` and its early one under ``-min``, and an
output delay has the same arrival taken off, which is how the timer applies
a reference pin. The header of each file names the reference register and
its arrivals.

The files give sign-off's slack only when they are read as sign-off reads
a layout:

* the parasitics before the SDC and again after it, since ``set_load``
  replaces the port loads,
* one corner in each session,
* recovery, removal and clock gating checks switched on
  (``sta_recovery_removal_checks_enabled``,
  ``sta_gated_clock_checks_enabled``), which no SDC command does,
* the kit's sequential views with the condition ``(ENA) + (!ENA * SE)``
  taken off the clock gates' clock arcs, because with it the timer passes
  no edge through a gate whose SE is held 1, and the registers behind the
  gates go untimed in shift. ``make handoff`` writes such copies into
  ``build/views/sequential``.

The parasitics are those that sign-off extracted. The flow's own extraction,
from which the flow's reports and both levels' timing views were written,
does not give sign-off's slack. The table below compares the two in func
with the committed constraints (run R26).

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 18

   * - Level
     - Corner
     - Setup, flow's SPEF
     - Setup, sign-off
     - Hold, flow's SPEF
     - Hold, sign-off
   * - ``psb_slice``
     - SS
     - 27.054 ps
     - 34.969 ps
     - 31.425 ps
     - 31.382 ps
   * - ``psb_slice``
     - FF
     - 229.389 ps
     - 230.858 ps
     - 11.724 ps
     - 10.793 ps
   * - ``kiskadee_psb``
     - SS
     - 80.480 ps
     - 82.126 ps
     - 20.725 ps
     - 22.554 ps
   * - ``kiskadee_psb``
     - FF
     - 269.925 ps
     - 269.283 ps
     - 4.908 ps
     - 4.014 ps

``make handoff-sdc-check`` reads each written file alone in a fresh session
with the hand-off's netlist and parasitics, and for the top the slice's
views, and compares the worst setup and hold slack with the figures of the
level's sign-off report. A difference of more than 1 ps fails. In run R26
every file gave sign-off's slack within 0.002 ps, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - Level
     - Mode
     - Corner
     - Setup, file
     - Setup, sign-off
     - Hold, file
     - Hold, sign-off
   * - ``psb_slice``
     - func
     - SS / TT / FF
     - 34.969 / 180.243 / 230.858 ps
     - 34.969 / 180.243 / 230.858 ps
     - 31.382 / 19.896 / 10.793 ps
     - 31.382 / 19.896 / 10.793 ps
   * - ``psb_slice``
     - shift
     - SS / TT / FF
     - 4633.837 / 4730.243 / 4780.858 ps
     - 4633.837 / 4730.242 / 4780.858 ps
     - 31.382 / 19.896 / 10.793 ps
     - 31.382 / 19.896 / 10.793 ps
   * - ``kiskadee_psb``
     - func
     - SS / TT / FF
     - 82.126 / 205.786 / 269.283 ps
     - 82.126 / 205.785 / 269.283 ps
     - 22.554 / 10.701 / 4.014 ps
     - 22.554 / 10.701 / 4.014 ps
   * - ``kiskadee_psb``
     - shift
     - SS / TT / FF
     - 4371.718 / 4907.254 / 5208.291 ps
     - 4371.719 / 4907.255 / 5208.291 ps
     - 22.554 / 10.701 / 4.014 ps
     - 22.554 / 10.701 / 4.014 ps

The check failed, as it must, on a copy of the slice's func file at SS with
the max input delay of ``mbist_start`` raised by 60 ps, which gave
23.837 ps of setup slack against sign-off's 34.969 ps (run R26).

1.2 Top views read back
-----------------------

``make handoff-views-check`` reads the top's abstract and its SS and FF
timing views as a black box in a minimal die, a netlist that instantiates
``kiskadee_psb`` and brings each of its ports out to a die port of the same
name. The ports are timed against the budgets, drivers and loads of section
3 and the clocks of section 4, with 30 ps (``clk``) and 25 ps (``noc_clk``)
of setup uncertainty and 8 ps of hold uncertainty, and with ``scan_mode``,
``scan_en`` and ``scan_clk`` held at 0. ``clk`` runs at the release's core
period as its top's func constraints set it, 1.0 ns in releases 1.0 and 1.1
and 0.909 ns in release 2.0. The die's clocks are ideal, so the
view's clock tree arcs put the block's registers at the die's clock edge.
The check fails if a view does not load, if a budgeted port or a clock has
lost its arcs, or if a port misses its budget. It failed, as it must, on a
copy of the SS view cut short ahead of ``upd_valid`` and on one whose
``upd_valid`` had lost its setup arc (run R26).

The port slack of the views is compared below with the top's own timing, the
check of section 1.1 on the func file of the same corner. The difference is
the view's slack less the top's, over the ports of each row (run R26, on the
layouts of run R24). No port misses its budget.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 14 12 12 14

   * - Ports
     - Corner
     - Setup, view
     - Setup, top
     - Difference
     - Hold, view
     - Hold, top
     - Difference
   * - ``upd_*`` inputs
     - SS
     - 162.6 ps
     - 89.8 ps
     - +59.2 to +74.3 ps
     - 130.5 ps
     - 50.5 ps
     - +68.9 to +80.0 ps
   * - ``upd_ready``
     - SS
     - 215.9 ps
     - 191.1 ps
     - +24.8 ps
     - 172.6 ps
     - 145.2 ps
     - +27.3 ps
   * - ``fill_valid``, ``fill_data``
     - SS
     - 479.5 ps
     - 448.0 ps
     - +26.3 to +35.7 ps
     - 85.7 ps
     - 36.4 ps
     - +43.2 to +50.5 ps
   * - ``fill_credit``
     - SS
     - 511.5 ps
     - 494.3 ps
     - +17.2 ps
     - 160.6 ps
     - 150.3 ps
     - +10.4 ps
   * - ``drain_credit``
     - SS
     - 533.4 ps
     - 497.2 ps
     - +36.2 ps
     - 130.9 ps
     - 88.2 ps
     - +42.8 ps
   * - ``drain_valid``, ``drain_data``
     - SS
     - 367.2 ps
     - 346.5 ps
     - +10.4 to +20.7 ps
     - 97.6 ps
     - 90.3 ps
     - +5.9 to +19.8 ps
   * - ``upd_*`` inputs
     - FF
     - 307.3 ps
     - 269.3 ps
     - +34.4 to +39.4 ps
     - 68.6 ps
     - 15.6 ps
     - +47.7 to +53.6 ps
   * - ``upd_ready``
     - FF
     - 323.6 ps
     - 298.8 ps
     - +24.8 ps
     - 83.3 ps
     - 69.2 ps
     - +14.1 ps
   * - ``fill_valid``, ``fill_data``
     - FF
     - 600.9 ps
     - 580.8 ps
     - +18.4 to +22.8 ps
     - 34.5 ps
     - 8.2 ps
     - +22.2 to +27.4 ps
   * - ``fill_credit``
     - FF
     - 628.3 ps
     - 619.1 ps
     - +9.2 ps
     - 79.1 ps
     - 70.1 ps
     - +8.9 ps
   * - ``drain_credit``
     - FF
     - 632.9 ps
     - 610.5 ps
     - +22.3 ps
     - 57.7 ps
     - 34.8 ps
     - +22.9 ps
   * - ``drain_valid``, ``drain_data``
     - FF
     - 560.8 ps
     - 548.5 ps
     - +6.4 to +12.3 ps
     - 47.9 ps
     - 40.2 ps
     - +6.9 to +13.2 ps

The BIST and scan ports are timed the same way against the budgets of
section 3, and the check reports list them. Their differences lie between
+8.7 and +110.2 ps, the largest on the hold of the scan inputs of chains 0
to 13 at SS.

The views' slack is the higher at every port. At the update inputs the
difference is close to the gap between the view's insertion and the
reference register's arrival, that is the reference's late arrival less the
view's least insertion for setup (73.9 ps at SS, 39.2 ps at FF) and the
view's most insertion less the reference's early arrival for hold (72.5 ps
and 50.1 ps). The block's own constraints count a max input delay from the
reference's late clock arrival and a min delay from its early one, while
the view with ideal die clocks counts both from the block's registers. The
fill and drain ports show the same effect on the smaller ``noc_clk`` tree,
and the outputs' smaller differences were not analysed further. A die that
times the block by its views therefore sees more slack than the block's own
timing has, by the differences above, and must keep them in hand or time
the block with its netlist, parasitics and the constraints of section 1.1.
Crosstalk is neither repaired nor analysed, so no timing figure of this
document includes coupling delay or noise.

The views' clock tree arcs are compared below with the top's register
arrivals (run R26). The view's insertion is read at the slew that the die's
driver gives the clock pin. The reference is the register from which the
constraints of section 1.1 count.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 20 20 14 16

   * - Clock
     - Corner
     - Pin slew
     - View, least / most
     - Reference, early / late
     - Mean register
     - Registers, earliest / latest
   * - ``clk``
     - SS
     - 11.3 ps
     - 485.7 / 553.4 ps
     - 480.9 / 559.6 ps
     - 520.2 ps
     - 468.8 / 575.5 ps
   * - ``noc_clk``
     - SS
     - 25.0 ps
     - 221.4 / 253.2 ps
     - 223.8 / 269.3 ps
     - 246.6 ps
     - 217.5 / 273.8 ps
   * - ``clk``
     - FF
     - 5.5 ps
     - 286.9 / 332.7 ps
     - 282.6 / 326.1 ps
     - 304.4 ps
     - 274.7 / 346.3 ps
   * - ``noc_clk``
     - FF
     - 11.3 ps
     - 127.2 / 148.3 ps
     - 130.5 / 154.6 ps
     - 142.5 ps
     - 124.3 / 159.1 ps

The views' insertion spans less than the top's registers do, by 17 ps at the
earliest and 22 ps at the latest ``clk`` register at SS.

1.3 Later releases
------------------

``make handoff HANDOFF_RELEASE=1.1``, ``2.0``, ``2.1`` or ``2.0.1``
writes the folder of a later release with the same file names, constraints
by mode and corner, checks and manifest as release 1.0. Release 1.0 rebuilds both
levels in the target, and release 1.1 the slice that it shares with release
1.0. A later release takes the files of its own folders as they stand, and
the target stops if one is missing or if a level's sign-off report is not a
PASS on the DEF that is copied. The default release is 1.0. The table lists
the folders and inputs of each release. Every release reads
``LEVEL.shift.sdc`` in shift.

.. list-table::
   :header-rows: 1
   :widths: 9 27 27 19 18

   * - Release
     - Layouts and views
     - Sign-off reports
     - Func constraints, settings
     - Hand-off folder
   * - 1.0
     - ``build/psb_slice``, ``build/kiskadee_psb``
     - ``build/signoff/psb_slice``, ``build/signoff/kiskadee_psb``
     - ``LEVEL.func.sdc``, ``LEVEL.cfg.tcl``
     - ``build/handoff``
   * - 1.1
     - ``build/psb_slice``, ``build/kiskadee_psb_eco``
     - ``build/signoff/psb_slice``, ``build/signoff/kiskadee_psb_eco``
     - ``LEVEL.func.sdc``, ``LEVEL.cfg.tcl``
     - ``build/handoff-1.1``
   * - 2.0
     - ``build/grade_1100/psb_slice``, ``build/grade_1100/kiskadee_psb``
     - ``build/signoff/psb_slice_1100``, ``build/signoff/kiskadee_psb_1100``
     - ``LEVEL_1100.func.sdc``, ``LEVEL_1100.cfg.tcl``
     - ``build/handoff-2.0``
   * - 2.1
     - ``build/grade_1100_spare/psb_slice``,
       ``build/grade_1100_spare/kiskadee_psb``
     - ``build/signoff/psb_slice_1100_spare``,
       ``build/signoff/kiskadee_psb_1100_spare``
     - ``LEVEL_1100.func.sdc``, ``LEVEL_1100_spare.cfg.tcl``
     - ``build/handoff-2.1``
   * - 2.0.1
     - ``build/grade_1100_alloc/psb_slice``,
       ``build/grade_1100_alloc/kiskadee_psb``
     - ``build/signoff/psb_slice_1100_alloc``,
       ``build/signoff/kiskadee_psb_1100_alloc``
     - ``LEVEL_1100.func.sdc``, ``LEVEL_1100_alloc.cfg.tcl``
     - ``build/handoff-2.0.1``

Release 1.1 is an ECO of the top alone, with release 1.0's slice and
constraints. Its folder was built in run R31 (section 1).

Release 2.0 is the 1.1 GHz grade (Kiskadee-PSB Specification, The 1.1 GHz
grade). ``make signoff-1100`` builds both of its levels anew under
``build/grade_1100`` and signs them off, and the hand-off only reads them.
Its constraints by mode and corner are written with the grade's settings and
func constraints, and the top's with the grade's slice views. Each is
checked against the grade's sign-off figures. The folder keeps the release
names, so ``psb_slice.func.sdc`` and ``kiskadee_psb.func.sdc`` there are
copies of the grade's func constraints, with ``clk`` at 0.909 ns. The
read-back of section 1.2 times the grade's top views at that period, with
the same budgets, uncertainties and ``noc_clk`` as the other releases.
Release 2.0's folder was built in run R37 from a clean checkout of commit
a3b4057, with 38 files, and every check of sections 1.1 and 1.2 passed.

2 Outline, pins and layers
==========================

The outline is an L that leaves the north-east notch (258.066 um by
119.61 um) to the router (Kiskadee-PSB Specification, Main sizes). The block
routes signals on M2 to M7, and M8 and M9 carry only power. The pins lie on
the edges and layers below, as placed in run R14.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Edge
     - Layer
     - Pins
     - Ports
   * - South
     - M3, M5
     - 1,038
     - ``upd_*`` (each data bit under its own slice), ``clk``, ``rst_n``
   * - Notch, west leg's edge facing it
     - M4, M6
     - 1,030
     - ``fill_*``, ``drain_*``, ``noc_clk``, ``noc_rst_n``
   * - West
     - M4, M6
     - 38
     - ``scan_*``, ``mbist_*``

3 Port budgets and loads
========================

The block's constraints give the budgets below in ``func``. Every input is
driven by a ``BUFx2_ASAP7_75t_R``, every minimum delay is 0, and the delays
count from the mean clock arrival at the block's own registers, so the die
must deliver each port's clock edge at that arrival (section 4).

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``upd_valid``, ``upd_op``, ``upd_offset``, ``upd_data``
     - ``clk``
     - 0.45 ns
     -
     -
   * - ``upd_ready``
     - ``clk``
     -
     - 0.55 ns
     - 10 fF
   * - ``fill_valid``, ``fill_data``, ``drain_credit``
     - ``noc_clk``
     - 0.50 ns
     -
     -
   * - ``fill_credit``, ``drain_valid``, ``drain_data``
     - ``noc_clk``
     -
     - 0.50 ns
     - 4 fF
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 0.50 ns
     - 0.50 ns
     - 4 fF
   * - ``scan_in``, ``scan_out`` chains 0 to 13
     - ``clk``
     - 0.50 ns
     - 0.50 ns
     - 4 fF
   * - ``scan_in``, ``scan_out`` chains 14 and 15
     - ``noc_clk``
     - 0.50 ns
     - 0.50 ns
     - 4 fF

In ``shift`` every port has 4.0 ns of input and output delay on ``scan_clk``
(10 ns), with a minimum of 1.0 ns. In ``func`` the reset pins have no input
delay. Every path from either pin inside the block is bounded to 1.0 ns,
data path only, and has no hold check, because the pins are not clocked and
reach only synchronizer chains (Kiskadee-PSB Specification, Resets and
Timing budgets). In functional use the die therefore needs no timing
relation between a reset pin and a clock.

4 Clocks
========

The block needs ``clk`` at 1.0 GHz and ``noc_clk`` at 800 MHz, which are
asynchronous to each other, and ``scan_clk`` at 100 MHz for scan shift. The
root clock muxes sit at the clock ports, so the die's tree ends at the
ports. The top's timing views present the insertion from each clock port to
the block's registers as clock-tree path arcs, listed below at the smallest
input slew of the views' tables (run R24). The die must balance its own
registers that talk to the block to that insertion.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Least insertion
     - Most insertion
     - Own target
   * - ``clk``
     - SS / TT / FF
     - 482 / 356 / 286 ps
     - 550 / 410 / 331 ps
     - 550 ps at SS, skew 30 ps
   * - ``noc_clk``
     - SS / TT / FF
     - 214 / 157 / 125 ps
     - 246 / 181 / 146 ps
     - 550 ps at SS, skew 30 ps

The targets and their derivation are in the Kiskadee-PSB Specification,
Top clock trees.

Release 2.0's views give the insertion below at the same smallest input
slew (run R37). Every rising-edge figure lies within 10 ps of release
1.1's, which the die balances its registers to. The least ``clk``
insertion of the falling edge lies 12.7 ps later at SS and 10.4 ps later
at TT, at an input slew of 160 ps (Kiskadee-PSB Design Review, finding G5).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock, release 2.0
     - Corner
     - Least insertion
     - Most insertion
     - Own target
   * - ``clk``
     - SS / TT / FF
     - 487 / 364 / 290 ps
     - 551 / 409 / 332 ps
     - 550 ps at SS, skew 30 ps
   * - ``noc_clk``
     - SS / TT / FF
     - 214 / 158 / 125 ps
     - 246 / 179 / 144 ps
     - 550 ps at SS, skew 30 ps

5 Resets
========

Each reset pin must be held low for at least 16 cycles of ``clk`` and 16
cycles of ``noc_clk`` (20 ns at the nominal periods), with both clocks
running (Kiskadee-PSB Specification, Minimum reset lengths). ``noc_rst_n``
resets the whole block, and ``rst_n`` alone resets the core domain and keeps
both links consistent (Kiskadee-PSB Interface, Resets at the ports). The
tile router's ends of the fill and drain links must be reset by the same
``noc_rst_n`` and must follow the credit rules (Kiskadee-PSB Interface,
Credit rules), in particular the delay of 16 ``noc_clk`` cycles before a
receiver's first credit. After either reset the system must resend the
configuration and restart both streams from an empty buffer.

6 Power
=======

Bumps lie on a 50 um grid over the block, VDD and VSS in a checkerboard,
with 20 um pads whose centres fall at 25 um plus a multiple of 50 um from
the block's origin in both axes. The die's bump grid must line up with
these positions when the block is placed. 32 bump sites lie wholly over the
outline (16 VDD, 16 VSS), and each feeds every M9 strap of its net under its
pad (signoff/kiskadee_psb.bumps.toml, generated from the floorplan).

The specification allows 3% of static drop per rail at 1.25 times the
power-virus power, which is 2.4% at the virus power. In run R24 the slice
and the top together drop 1.780% on VDD and 2.065% on VSS at the virus
power, that is 2.225% and 2.581% at 1.25 times it. The die's grid above the
bumps may therefore add no more than 0.41% on VSS and 0.77% on VDD at 1.25
times the virus power. These figures rest on the derived macro power views
and are estimates.

In release 2.0 the slice and the top together drop 1.833% on VDD and
2.155% on VSS at the grade's virus power (run R37), 2.291% and
2.694% at 1.25 times it, so the die's grid may add no more than 0.30% on
VSS and 0.70% on VDD there.

7 Test
======

The sixteen scan chains, their order and their lengths are written by the
stitch into ``build/kiskadee_psb/chains.json``. Chains 0 to 13 enter the
slice chains straight from their ``scan_in`` pins and end in the top's core
registers, 1,511 to 1,834 flip-flops each. Chains 14 and 15 hold the
NoC-domain registers alone (about 596 each) and are timed on ``noc_clk`` in
``func``. The four flops of the reset gate chains are on no chain
(Kiskadee-PSB Specification, Scan). A chain
of odd length comes out inverted, because the scan flop has only an
inverting output. In release 1.1 chain 0 takes the seven ``SOURCE_ID``
registers behind the fill parser's state register, so it holds 1,518
flip-flops instead of 1,511 and comes out non-inverted, where release 1.0's
comes out inverted. Every other chain is as in release 1.0. The chain record
of release 1.1 is ``build/kiskadee_psb_eco/chains.json``, and the project's
shift simulation runs through all sixteen chains of each release. Scan needs
``scan_mode`` and ``scan_en`` high and
``scan_clk`` running, and a functional reset of both pins after the scan
session.

BIST runs from reset only: hold ``mbist_start`` high when both resets are
released, and read ``mbist_fail`` once ``mbist_done`` is set (Kiskadee-PSB
Interface, BIST at the ports).

8 Lane count
============

The parameter ``LANES`` (8 or 4) sets the adder lanes of each slice. The
delivered block is built at 8, which accepts one row a cycle. At 4 a row
takes two cycles and the row rate halves (run R15). Any other value is
stopped by an assertion of the slot manager in simulation. Changing it
needs a new build of both levels.

9 Usage rules
=============

The block waits without end in two cases that the protocol model found
(Kiskadee-PSB Interface, Requests that meet). The array and the router must
keep to the rules below.

* No configuration change that alters ``TILE_SHIFT`` may stand between an
  update sent ahead of its tile and that tile's fill.
* Fill packets must end on tile boundaries when a configuration change
  follows them.
* The array must send the shrink of every tile filled before a configuration
  write ahead of any update to a slot filled after it.

Releases 1.0, 1.1, 2.0 and 2.1 take a fill header only once all of its
rows fit, and can then also wait without end on a packet that completes a
tile but reaches past the room that the tile's drain would free, and on an
update sent ahead to a row of a packet that waits for room (Kiskadee-PSB
Specification, Fill allocation). With those releases the router must also
send every tile as a packet of its own, of exactly ``tile_rows`` rows. Each
packet then fits once the tile that held its slots 256 rows earlier has
drained, and a drain once started does not wait for the update link. This
rule follows from the allocation rule by reasoning and was not simulated.
Release 2.0.1 needs no such rule.

10 Releases
===========

Release 1.0 is the design that ``make signoff`` rebuilds and signs off
first. Release 1.1 adds the ``SOURCE_ID`` register and its field in every
drain header (Kiskadee-PSB Interface, sections 4.3 and 6.1). It is a
functional ECO on release 1.0's routed top, built by ``make signoff-eco``
from that rebuild, which ``make signoff`` runs next, and not a metal-only change, because release 1.0 has no spare
cells. The slices are the same in both releases, byte for byte. The ECO
adds cells in filler sites only, moves no cell of release 1.0, and adds
delay cells on the data side of the top's hold ends that were under 10 ps
at FF. A die built for release 1.0 takes release 1.1's views in their
place. At its ports release 1.1 differs only in drain header bits [14:8],
in writes to address 0x01, and in the length and polarity of scan chain 0.

Release 2.0 is the 1.1 GHz grade of release 1.1: the same function,
ports, pins, outline, memories and port budgets in nanoseconds, with
``clk`` at 0.909 ns (Kiskadee-PSB Specification, The 1.1 GHz grade). Both
levels are built anew, and the slice's views, the top's views and every
hand-off file are the grade's own. A die built for release 1.1 takes
release 2.0's views in their place, and its ``clk`` tree must reach the
block at 1.1 GHz. The minimum reset length of 16 cycles of each clock is
14.5 ns of ``clk`` and 20 ns of ``noc_clk`` at the grade.

Release 2.1 is release 2.0 laid out again with a fabric of ECO spare cells
in both levels (section 12), built by ``make signoff-1100-spare``. Its
function, ports, pins, outline, constraints and clock periods are release
2.0's, and a die built for release 1.1 or 2.0 takes release 2.1's views in
their place. Its slice takes the clock within 3 ps of release 1.0's slice
at its earliest register on both edges, and its views' least ``clk``
insertion lies within 10 ps of release 1.1's on both edges. Its latest
``clk`` falling edge lies 15.8 ps earlier and its ``noc_clk`` insertion up
to 16.8 ps later than release 1.1's at SS, against the 10 ps that a die
may count on, and release 2.1 is not signed off (run R39). A change after
release 2.1 can be made in metal and via layers alone with the spares, as
section 12 describes.

Release 2.0.1 is release 2.0 with the fill allocation of the Kiskadee-PSB
Specification, section Fill allocation: a fill packet takes its slots one
row at a time as they come free, so the extra usage rule of section 9 for
the earlier releases falls away. It is built by ``make
signoff-1100-alloc``. Its ports, pins, outline, constraints, clock periods
and slice are release 2.0's, and a die built for release 1.1 or 2.0 takes
release 2.0.1's views in their place. Its views' insertion lies within
10 ps of release 1.1's but for five figures: ``clk``'s earliest falling
edge at SS and TT, late by up to 15.2 ps as in release 2.0, and
``noc_clk``'s latest register at SS and TT, late by up to 13.6 ps (run
R40). At the ports it differs from release 2.0 only in when fill headers
are taken and fill credits return on streams that release 2.0 holds for
want of room.

11 Synchronizer mean time between failures
==========================================

Every signal between ``clk`` and ``noc_clk`` enters its receiving domain
through a two-stage synchronizer (Kiskadee-PSB Specification, Clocks and
Resets). Both stages of all 38 synchronizers are ``SDFHx1_ASAP7_75t_L`` in
the layouts of releases 1.0 and 1.1 and of the grade, where the scan swap
replaces the synthesized netlist's ``DFFHQNx1_ASAP7_75t_L``. This section
gives the mean time between failures (MTBF) of each crossing at the SS
corner, with ``clk`` at 1.0 GHz (release 1.1) and at 1.1 GHz (0.909 ns,
Kiskadee-PSB Specification, The 1.1 GHz grade), and ``noc_clk`` at
800 MHz in both.

11.1 First stage
----------------

The first stage was simulated by the circuit simulator from the kit's
transistor netlist of the cell, with its extracted parasitics and the kit's
SS transistor models at 0.63 V and 100 C. Clock and data have 20 ps edges,
QN drives 0.72 fF, and the clock stays high after the edge under test. For
each data edge the data was moved against the clock edge until the offset
at which the flop's choice between the old and the new value changes, the
balance point, was bracketed to 2.0e-19 s. The output delay was then
measured at offsets from the balance point, six a decade from 2.2e-18 s to
10 ps on both sides. Where the output resolves late, its delay after the
clock edge follows t = t_x - tau ln(delta), and tau is the least-squares
slope for offsets delta from 1e-17 s to 1e-15 s on the side that takes the
new value, leaving out offsets within twenty brackets of the balance
point.

The delay is measured twice, to QN crossing half the supply and to QN
leaving the band between a quarter and three quarters of the supply for the
last time. The table gives the results of ``make mtbf`` in run R35 (336
simulations).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Data edge
     - Balance point, before the clock
     - Clock to QN, data 100 ps early
     - Tau, half supply
     - Tau, band exit
     - Fit residual rms / largest, half supply and band exit
   * - Rising
     - 19.384 ps
     - 59.87 ps
     - 12.35 ps
     - 12.86 ps
     - 0.27 / 0.71 ps, 0.28 / 0.74 ps
   * - Falling
     - 7.214 ps
     - 59.72 ps
     - 11.89 ps
     - 12.46 ps
     - 0.22 / 0.52 ps, 0.22 / 0.55 ps

Each fit takes 13 points and has an r-squared of 0.99977 or more. Over
single decades of the window the slope lies between 11.9 and 12.3 ps at
half supply and between 12.4 and 12.8 ps at the band exit. A fit extended
to 1e-13 s gives 0.3 to 0.4 ps less, because the slope falls once the
offset leaves the small-signal region. The band exit gives the larger tau,
because the time from half supply to the band's edge grows from 8.5 ps at
1e-13 s to 13.4 ps at 1e-17 s, so the MTBF below takes the band exit:

.. code-block:: text

   MTBF = exp(t_r / tau) / (T0 * f_clk * f_data)
   T0   = sum over both data edges of exp((t_x - t_cq) / tau)

with tau = 12.86 ps, the rising edge's, taken for both edges with their
intercepts t_x fitted again, and T0 = 5.59 ps. The output is still in the
band t_cq + t_r after the clock edge when the offset lies within
exp((t_x - t_cq - t_r) / tau) of the balance point on either side, and half
the toggles are of each edge, which gives T0. t_cq is the clock to QN of
section 11.2 (57.36 ps), f_clk the receiving clock and f_data the toggle
rate. Counting both sides of the balance point at the rate of the side that
takes the new value overstates T0, since the side that keeps the old value
left the band 10 to 40 ps earlier at equal offsets. With the clock falling
80 ps after the edge the two sides left it within 14 ps of each other.

Four further runs check the figure, as listed below. The slope from 3e-15
to 1e-13 s is lower than in the window above, as the fits extended to
1e-13 s show.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Tau, half supply, rising / falling
     - Tau, band exit, rising / falling
     - Note
   * - ``make mtbf-reltol``, threefold tighter relative tolerance, the
       offsets from 3e-15 to 1e-13 s again
     - 11.28 / 11.48 ps, against 11.31 / 10.90 ps from ``make mtbf`` over
       the same offsets
     - 11.83 / 12.00 ps, against 11.87 / 11.40 ps
     - The falling edge's nearest point moved by 3.5 ps and every other
       point by 0.5 ps at most. At a tenfold tighter tolerance the time
       step stalled
   * - ``make mtbf-slave``, clock falls 80 ps after the edge
     - no fit
     - 12.10 / 12.58 ps
     - QN crosses half supply at 96.6 ps, kicked by the falling clock, and
       stays in the band while the slave latch resolves
   * - ``make mtbf-dff``, ``DFFHQNx1_ASAP7_75t_L``
     - 11.97 / 11.81 ps
     - 12.47 / 12.35 ps
     - The synthesized netlist's flop
   * - ``make mtbf-tt``, TT models, 0.70 V, 25 C
     - 7.40 / 7.67 ps
     - 7.69 / 7.97 ps
     - Run with a 100 pA current tolerance, because the default stalled
       the time step before the first clock edge

The slave latch therefore resolves at about the rate of the master, and the
figures hold when a stage is still undecided after the clock falls, half a
period after its edge.

11.2 Resolution time and toggle rates
-------------------------------------

The resolution time t_r is one period of the receiving clock less the
second stage's setup time and the first stage's clock to QN. Both come from
the kit's SS Liberty view of ``SDFHx1_ASAP7_75t_L`` at the simulated
conditions, 20 ps on D and CLK and 0.72 fF on QN, and the larger of the two
data or output edges is taken, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - Rising
     - Falling
     - Taken
   * - Setup of D to CLK, worst condition
     - 24.09 ps
     - 19.13 ps
     - 24.09 ps
   * - CLK to QN
     - 57.36 ps
     - 56.21 ps
     - 57.36 ps

t_r is therefore 0.919 ns into ``clk`` at 1.0 GHz, 0.828 ns at 1.1 GHz and
1.169 ns into ``noc_clk``.

A Gray pointer changes one bit per increment, so each bit toggles at most
every other cycle of the writing clock, and the seven bits of a pointer
together at most once a cycle, which is the rate taken for the crossing. The
BIST request and acknowledge toggle once per FIFO BIST operation. An
operation takes at least three ``noc_clk`` cycles in the NoC agent and four
``clk`` cycles for the acknowledge's synchronizer and the core's load and
issue steps (Kiskadee-PSB Specification, BIST), so both are taken at one
toggle per 3.75 ns plus four ``clk`` periods, as if BIST ran without end.
Every other crossing is a level that changes only at a reset, a link
opening or closing, or the start and end of BIST. These are taken at one
change a microsecond, far above any rate of such events, and their MTBF
grows in proportion as the rate falls.

The MTBF of each crossing at SS is given below in years, with tau = 12.86 ps
and T0 = 5.59 ps. A crossing of seven bits is one row.

.. list-table::
   :header-rows: 1
   :widths: 28 11 15 16 15 15

   * - Crossing
     - Receiving clock
     - Resolution time, 1.0 / 1.1 GHz
     - Toggle rate
     - MTBF at 1.0 GHz
     - MTBF at 1.1 GHz
   * - Fill FIFO write pointer, 7 bits
     - ``clk``
     - 0.919 / 0.828 ns
     - 800 MHz
     - 7.6e16
     - 5.9e13
   * - Drain FIFO read pointer, 7 bits
     - ``clk``
     - 0.919 / 0.828 ns
     - 800 MHz
     - 7.6e16
     - 5.9e13
   * - Fill FIFO ``link_up``
     - ``clk``
     - 0.919 / 0.828 ns
     - 1 MHz
     - 6.1e19
     - 4.7e16
   * - Drain FIFO ``link_up``
     - ``clk``
     - 0.919 / 0.828 ns
     - 1 MHz
     - 6.1e19
     - 4.7e16
   * - BIST acknowledge
     - ``clk``
     - 0.919 / 0.828 ns
     - 129 / 135 MHz
     - 4.7e17
     - 3.5e14
   * - ``noc_rst_n`` into the core domain
     - ``clk``
     - 0.919 / 0.828 ns
     - 1 MHz
     - 6.1e19
     - 4.7e16
   * - ``rst_n``, register reset
     - ``clk``
     - 0.919 / 0.828 ns
     - 1 MHz
     - 6.1e19
     - 4.7e16
   * - Fill FIFO read pointer, 7 bits
     - ``noc_clk``
     - 1.169 ns
     - 1.0 / 1.1 GHz
     - 2.1e25
     - 1.9e25
   * - Drain FIFO write pointer, 7 bits
     - ``noc_clk``
     - 1.169 ns
     - 1.0 / 1.1 GHz
     - 2.1e25
     - 1.9e25
   * - Link request
     - ``noc_clk``
     - 1.169 ns
     - 1 MHz
     - 2.1e28
     - 2.1e28
   * - Core gate term
     - ``noc_clk``
     - 1.169 ns
     - 1 MHz
     - 2.1e28
     - 2.1e28
   * - BIST active
     - ``noc_clk``
     - 1.169 ns
     - 1 MHz
     - 2.1e28
     - 2.1e28
   * - BIST request
     - ``noc_clk``
     - 1.169 ns
     - 129 / 135 MHz
     - 1.7e26
     - 1.6e26
   * - ``noc_rst_n``, register reset
     - ``noc_clk``
     - 1.169 ns
     - 1 MHz
     - 2.1e28
     - 2.1e28
   * - All 38 synchronizers
     -
     -
     -
     - 3.5e16
     - 2.7e13

11.3 Paths between the stages
-----------------------------

The resolution time above counts no delay between the stages. In the
layouts the first stage's QN reaches the second stage's D through one
inverter, or through a buffer and an inverter, except in the synchronizer
of ``noc_rst_n`` into the core domain, where the layout's repair put five
cells in release 1.1 and four in the grade's layout of run R33. The sign-off timing at SS gives
each of these paths its setup slack, which is the time that the first stage
may take beyond its clock to QN with the layout's wires, cells and skew, and
with the 30 ps (``clk``) or 25 ps (``noc_clk``) setup uncertainty held
back. The slack is read from each layout's sign-off timing, whose worst
setup slack equals that of run R31 for release 1.1 (+81.7 ps) and of run
R37 for the grade (+13.0 ps).

Into ``clk`` the slack is 0.808 to 0.855 ns in release 1.1 and 0.672 to
0.766 ns in the grade, and into ``noc_clk`` 1.091 to 1.119 ns and 1.070 to
1.120 ns, except for ``noc_rst_n`` into the core domain, which has 0.573 ns
and 0.542 ns. Taken as the resolution time, the slack gives that crossing
an MTBF of 1.3e8 years in release 1.1 and 1.1e7 years in the grade at one
change a microsecond, which is also the MTBF of all 38 synchronizers
together. The least of the others is 3.0e13 years in release 1.1 (fill FIFO
write pointer) and 2.2e10 years in the grade (drain FIFO read pointer).
The grade's figures are those of run R37's layout. Run R35 gave 1.4e7
and 2.8e10 years on the grade's earlier layout of runs R32 and R33.
``make mtbf-layout`` and ``make mtbf-layout-1100`` give these figures.

11.4 What was not simulated
---------------------------

The figures rest on one cell at one set of conditions. The following were
not simulated:

* the layout's wires and loads on the first stage's output (the deck loads
  QN with 0.72 fF), and edges other than 20 ps,
* the FF corner, and local variation, aging and supply noise at any corner,
* the first stages of the reset gate chains (``DFFASRHQNx1_ASAP7_75t_R``),
  which can be metastable when a reset pin is released. Their MTBF is not
  in the table.

The resolution times of section 11.2 leave out the paths between the stages
(section 11.3), and the toggle rates are bounds from the RTL's function, not
measured activity.

12 Metal-only changes
=====================

Release 2.1 is release 2.0 laid out again with a fabric of ECO spare cells
in both levels, so that a later change of function or timing can be made in
the metal and via layers alone. Its function, ports and constraints are
release 2.0's, and its sign-off configurations are ``psb_slice_1100_spare``
and ``kiskadee_psb_1100_spare``.

12.1 Spare clusters
-------------------

The spare cells stand in clusters of 13 cells over two rows of their level.
Each cell is named ``spare_NN_ROLE``, where ``NN`` is the cluster's index,
and every cell is ``FIXED``. Each cluster holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Roles
     - Cell
     - Use
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_L``
     - Inverter
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - Buffer
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - Two-input NAND
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - Two-input NOR
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - AND-OR-invert, two pairs
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - OR-AND-invert
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - Exclusive OR
   * - ``hold``
     - ``HB1xp67_ASAP7_75t_L``
     - Delay on a short path (section 12.3)
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - Scan flip-flop (section 12.3)
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - Low tie of the cluster

The tie cell drives the net ``spare_NN_tie``, which holds every input of
the cluster's combinational cells and the data input of its flop. The
outputs of the combinational cells are open. The flop is an ordinary scan
sink. Its clock pin is on the ungated tree of its clock domain, its scan
enable on ``scan_en``, and its scan input and output on a chain of the
level's ``chains.json``. A top cluster within 22 um of the FIFOs' macros has
its flop on ``noc_clk`` and on a ``noc_clk`` chain, and every other
cluster's flop is on ``clk``.

The slice's clusters lie in each of the four instances ``u_slice0`` to
``u_slice3``, and the top's own clusters lie in the rest of the top. The
number of clusters, their places and the clock net and chain of each flop
are those of the hand-off's spare map (section 12.5).

12.2 Reach
----------

Every standard-cell site of a level, outside its macros, blocks and
placement blockages, lies within 30 um (Manhattan) of the centre of one of
the level's clusters. In the top, the control registers of the spine's
input, skid and issue stages and of the slot manager's issue logic lie
within 10 um of one. These are the rules that the fabric is
placed to, and the own spare checks of release 2.1 measure them on each
level's final layout.

A spare joins a path with the wire to the cluster and back. The fabric was
planned on an allowance of 70 to 120 ps at SS for a spare 30 um from the
path that it joins, so a change can meet timing only at ends that have that
much setup slack to give, or by a nearer cluster. The hand-off's listing of
near-critical ends gives each such end of the top with its slack and its
distance to the nearest cluster (section 12.5).

12.3 Using a spare
------------------

A combinational spare is connected as follows:

* each input that the change uses is cut from the tie net and wired to its
  new driver,
* the output is wired to its loads,
* every input that the change leaves unused stays on the tie net, so that no
  input floats.

Because the tie is low, a cell used with fewer inputs must keep only inputs
that may be held low: one input of ``nor2`` or ``xor2``, one of the OR
inputs ``A1`` and ``A2`` of ``oai21``, or one AND pair of ``aoi22``. A
``nand2`` with an input held low gives a constant 1.

The spare flop is used by cutting its data input from the tie net and
wiring it to the new data. Its clock, its scan enable and its place on its
chain stay as they are, so the chains keep the lengths and order of release
2.1. Its only output is the inverting ``QN`` (section 7), which drives the
chain's next scan input and takes the new loads beside it.

The hold cell delays a data path that the change leaves short for hold. It
goes on the data side next to the capturing register, as the delay cells of
release 1.1's ECO do (section 10).

A change inside the slice is made to the one hardened slice, so all four
instances take it, and both levels are built and signed off again.

12.4 Sign-off of a change
-------------------------

A change is signed off by the installed sign-off command on its level. The
level's configuration then holds the block's frozen table, whose start is
release 2.1's final layout of the level, which keeps the base layers, the
pins and the outline, and which lists the metal and via layers that the
change rewires. The limits and the constraints of release 2.1 stay as they
are.

12.5 Hand-off files
-------------------

``make handoff HANDOFF_RELEASE=2.1`` builds release 2.1's folder,
``build/handoff-2.1``, as release 2.0's is built (section 1.3), from the
layouts under ``build/grade_1100_spare``, the sign-off reports under
``build/signoff/psb_slice_1100_spare`` and
``build/signoff/kiskadee_psb_1100_spare``, the settings
``LEVEL_1100_spare.cfg.tcl`` and release 2.0's constraints
(``LEVEL_1100.func.sdc`` and ``LEVEL.shift.sdc``). The folder holds two
more files in ``kiskadee_psb``, listed below with the manifest's other
files. Both are written by ``scripts/handoff_spares.py``, which stops
without writing either if an input is missing, a row of the slack report
cannot be read or an end of it cannot be placed in the top's DEF.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``spare_map.tsv``
     - Every cluster of each level: its index, the centre and bounding box
       of its cells (um), whether it is complete, its tie net, its cells
       by role and master, and its flop's clock net, chain, clock domain
       and place on the chain counted from the scan input. The slice's
       clusters are given once, in the slice's own frame, and the header
       gives the place and orientation of each slice instance.
   * - ``near_critical_ends.tsv``
     - Every end of the top whose worst setup or recovery slack in ``func``
       at SS is under 100 ps in the top's sign-off of the handed-off DEF,
       with its check, slack, worst path's start, place (um) and the
       Manhattan distance to the centre of the nearest complete cluster of
       its level.

A cluster is complete when it holds every role of section 12.1 with its
cell, ``FIXED``, and its tie net, and when its flop's clock pin is on a net.
An end is placed at its pin, and a port at its pin on the outline. The top
times the slices by their views, so an end inside a slice stands in the
listing as the slice pin that the top's path reaches, and its distance is
measured to the clusters of that slice instance, placed by the instance.
The slice's own ends are not listed, and its sign-off timing gives them.
