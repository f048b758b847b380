.. ============================================================================
.. power_integrity.rst    Static IR drop of the slice and the top
.. ============================================================================

===============================
Kiskadee-PSB Partial-Sum Buffer
===============================

--------------
Static IR Drop
--------------


1 Supply and grid
=================

The block has one supply pair, VDD and VSS, at the 0.7 V of the typical
corner at which sign-off runs its power and drop analysis. The top's grid
runs from the bumps on M9 and M8 down through M7 straps (0.544 um wide, on a
5.4 um pitch over the slices and the west leg and 10.8 um over the spine
strip since run R19) onto the slices' M6 pins and onto the top's own
M6 and M5 straps.

Each slice carries its supply from its M6 straps (0.288 um on a 5.4 um
pitch) through M5 strap pairs (VSS and VDD, 0.12 um wide and 0.072 um apart,
on a 5.4 um pitch) to the M2 and M1 rails of the rows. Over the macros, M5
straps on a 2.7 um pitch reach the macros' M4 supply bars. Since the repair
of run R11 a second strap pair stands in each of the seven kept positions
over the lanes, half a pitch from the core straps, and runs on to the core's
south edge. Each macro's clock buffer (``BUFx12_ASAP7_75t_L``) is centred on
the strap pair nearest the macro's clock pins.

The specification allows 3% of static drop per rail at 1.25 times the power
virus's power (specification, section 15.2). Sign-off measures at the virus
power, where that is 2.4%, shared as below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Analysis
     - Limit at 1.0x
     - Limit at 1.25x
     - Path counted
   * - slice, from ideal M6 pins
     - 0.4%
     - 0.5%
     - M6 pins to the slice's cells and macros
   * - top, from the bumps
     - 2.0%
     - 2.5%
     - Bumps to the top's cells and the slices' M6 pins
   * - slice fed at the top's M7 vias
     - 0.4%
     - 0.5%
     - As the slice's own analysis, fed only where the top's M7 straps land
   * - top and slice fed at M7 vias
     - 2.4%
     - 3.0%
     - Sum of the two worst drops (``make ir-combined-grid``)


2 Power virus
=============

The virus is the workload test of the top's testbench (``+test=workload
+seed=1``). Every lane updates in every cycle on random operands, one tile
drains while the next is filled, another accumulates, and both links run at
full rate. Sign-off simulates it on each level's final netlist and counts
activity between the bench's figures ``virus_start_ns`` and
``virus_end_ns``, 1,102 ns to 3,602 ns of the run's 4,276 ns (2,500 ns of
``clk`` at 1 ns). The activity comes from a run without cell delays, so
glitch power is left out.

The macros' power views are derived at build time from the kit's views,
with the timing unchanged and the internal energy scaled to 2.5 mW for each
``fakeregfile_128x64`` and 1.2 mW for each ``fakeregfile_64x64`` at full
activity (specification, section 13.1). Every power and drop figure in this
document rests on them and is an estimate.

The power of each level over the window is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Level
     - Power
     - Pins annotated
     - Run
   * - slice, repaired
     - 34.45 mW (20.3 mW macros)
     - 100% of 75,130
     - R17 ``r17_slice_ir_after``
   * - slice, unrepaired
     - 34.71 mW (20.3 mW macros)
     - 100% of 75,823
     - R17 ``r17_slice_ir_before``
   * - top, with four slices
     - 199.1 mW (157.9 mW macros and slices)
     - 100% of 162,295
     - R24, whole sign-off

The power check requires at least 95% of the pins annotated. In the top's
analysis each slice draws the 34.45 mW of the slice's own run, and the top's
logic and FIFO macros draw the rest.


3 Drop
======

The worst drop of each rail is listed below at the virus power, as measured,
and at 1.25 times that power. The second figure is the first multiplied by
1.25, since static drop is linear in current. It is not the result of a
run. The top's figures are those of run R24 on the final layout, and of the
same netlist built with the top's grid before its repair (M7 at 10.8 um
everywhere, ``make final-top-unrepaired ir-top-unrepaired``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 12 22

   * - Analysis
     - Rail
     - At 1.0x
     - At 1.25x
     - Limit 1.25x
     - Run
   * - slice, unrepaired
     - VDD
     - 0.934%
     - 1.168%
     - 0.5%
     - R17 ``r17_slice_ir_before``
   * - slice, unrepaired
     - VSS
     - 0.982%
     - 1.227%
     - 0.5%
     - R17 ``r17_slice_ir_before``
   * - slice
     - VDD
     - 0.184%
     - 0.230%
     - 0.5%
     - R17 ``r17_slice_ir_after``
   * - slice
     - VSS
     - 0.208%
     - 0.260%
     - 0.5%
     - R17 ``r17_slice_ir_after``
   * - slice fed at M7 vias
     - VDD
     - 0.202%
     - 0.253%
     - 0.5%
     - R14
   * - slice fed at M7 vias
     - VSS
     - 0.231%
     - 0.289%
     - 0.5%
     - R14
   * - top, before its repair
     - VDD
     - 2.181%
     - 2.726%
     - 2.5%
     - R24, unrepaired top
   * - top, before its repair
     - VSS
     - 2.149%
     - 2.686%
     - 2.5%
     - R24, unrepaired top
   * - top
     - VDD
     - 1.578%
     - 1.972%
     - 2.5%
     - R24
   * - top
     - VSS
     - 1.834%
     - 2.293%
     - 2.5%
     - R24
   * - top and slice, before the top's repair
     - VDD
     - 2.408%
     - 3.010%
     - 3.0%
     - R24 and R13
   * - top and slice, before the top's repair
     - VSS
     - 2.410%
     - 3.013%
     - 3.0%
     - R24 and R13
   * - top and slice
     - VDD
     - 1.780%
     - 2.225%
     - 3.0%
     - R24
   * - top and slice
     - VSS
     - 2.065%
     - 2.581%
     - 3.0%
     - R24

On the present layouts every rail is within its limit, and the two levels
together stay 0.419 points under the 3% on VSS. The slice fed at the top's
M7 vias was run again in R24 (``make ir-feed-slice``) and gave the figures
of run R14, 0.202% and 0.231%. Its feed points are unchanged since R14
(``make ir-feed-sources-check`` matches, 286 on each net). Before the top's repair the slice fed at the M7 vias of the
10.8 um straps dropped 0.227% on VDD and 0.261% on VSS (run R13), which the
rows before the repair use.

The layout before the final one (run R20) read 2.001% on VSS, over the
top's 2.0%, at a read clock buffer of the fill FIFO in the west leg's north
row, where the nearest bumps are 45 um away. The leg's north edge has
little margin, and the top's figure moves by about 0.2 points between
builds of the same grid (1.766% in run R21 and 1.834% in run R24).

The combined figure adds the top's worst point to the slice's worst point,
which need not lie together, so it is conservative. The slice's own figure
(from ideal M6 pins) is not part of the sum, because the analysis fed at the
M7 vias counts the same path and the drop along M6 as well.

The worst points are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Analysis
     - Rail
     - Worst point
   * - slice, unrepaired
     - VDD
     - ``u_memory_u_bank1_macro3_u_macro_clock_buffer`` (48.708, 137.97)
   * - slice, unrepaired
     - VSS
     - ``u_memory_u_bank1_macro3_u_macro_clock_buffer`` (48.708, 138.24)
   * - slice
     - VDD
     - ``clkbuf_leaf_0__04090_`` (10.854, 7.29)
   * - slice
     - VSS
     - ``port_buffer_upd_data_214_`` (45.279, 1.62)
   * - slice fed at M7 vias
     - VDD
     - ``port_buffer_upd_data_222_`` (45.549, 1.35)
   * - slice fed at M7 vias
     - VSS
     - ``port_buffer_upd_data_214_`` (45.279, 1.62)
   * - top, before its repair
     - VDD
     - ``u_slice1`` (197.235, 129.687)
   * - top, before its repair
     - VSS
     - ``u_slice2`` (262.035, 129.303)
   * - top
     - VDD
     - (48.14, 319.95), in the west leg's north row, by the drain FIFO's
       read clock buffers
   * - top
     - VSS
     - (71.93, 291.06), by the fill FIFO's read clock buffers


4 Maps
======

Each map shows the worst drop in every 0.54 um bin of one rail, with the
macros outlined and the worst point marked. The two maps of one level before
and after its repair share one colour scale. They are made by ``make
ir-maps-slice`` and ``make ir-maps-top`` from the voltage files of the
sign-off runs named below.

.. list-table::
   :header-rows: 1
   :widths: 40 14 18 28

   * - Maps (VDD and VSS)
     - Scale
     - Run
     - Layout
   * - runs/r17_slice_ir_before_{VDD,VSS}.png
     - 0 to 1.0%
     - R17 ``r17_slice_ir_before``
     - slice before the repair
   * - runs/r17_slice_ir_after_{VDD,VSS}.png
     - 0 to 1.0%
     - R17 ``r17_slice_ir_after``
     - slice as built
   * - runs/r24_top_ir_before_{VDD,VSS}.png
     - 0 to 2.5%
     - R24, unrepaired top
     - top, M7 straps on 10.8 um
   * - runs/r24_top_ir_after_{VDD,VSS}.png
     - 0 to 2.5%
     - R24
     - top, M7 on 5.4 um over the slices and the leg, 10.8 um over the
       spine strip

Before the repair the slice's drop peaks beside the clock pins of the four
bank 1 macros, at the east ends of the rows, and more weakly at the bank 0
macros' clock buffers. After it the slice is below 0.21% everywhere, and its
worst VSS point lies in the port strip along the south edge.

.. image:: ../runs/r17_slice_ir_before_VDD.png
   :width: 240
   :alt: VDD drop of the slice before the repair, hot spots at bank 1's clock buffers

.. image:: ../runs/r17_slice_ir_after_VDD.png
   :width: 240
   :alt: VDD drop of the slice after the repair


5 Repair listings
=================

The listing of a repair compares the final DEFs of the layouts before and
after it (``scripts/repair_listing.py``). It gives the supply wires added
and removed by layer and net with their centre lines, the supply vias by cut
layer and net, and every clock buffer that was added, removed, resized or
moved. The slice's listing is runs/r17_slice_repair_listing.txt (``make
repair-listing-slice``), whose main entries are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - M5 straps
     - 7 VDD at x = 14.592 to 46.992 um and 7 VSS at x = 14.400 to 46.800 um
       (centre lines, 5.4 um apart), 0.12 um wide, y = 0.54 to 139.872 um
   * - V2, V3 and V4 via stacks
     - 1,855 to 3,661 on VDD and 1,859 to 3,658 on VSS
   * - V5 (M5 to M6)
     - 361 to 543 on each net
   * - bank 0 macro clock buffers
     - 4, from x = 10.098 um to 11.286 um
   * - bank 1 macro clock buffers
     - 4, from x = 48.276 um to 46.44 um (46.332 um for macro 2)

The two layouts differ beyond the repair, because the straps change the
placement. The clock tree is rebuilt on each, so the listing also holds the
other 222 clock buffers that the tree builder placed differently, added or
removed.

The top's listing is runs/r24_top_repair_listing.txt (``make
repair-listing-top``), from the unrepaired and the final layout of run R24.
It adds 29 M7 straps on each net (over the slices at 5.4 um and the second
set over the west leg), and holds 955 clock buffers that the two builds
placed differently, since the straps change the placement and each build
balances its own tree.


6 Timing after the grid changes
===============================

The last change of straps and clock buffers was that of run R11 in the
slice and the rebuild of run R24 in the top. The sign-off timing of both levels
since then is listed below (worst over modes and corners, setup at SS and
hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Layout
     - Setup
     - Hold
     - Run
   * - slice after the IR repair
     - +35.1 ps
     - -0.8 ps
     - R11, whole sign-off
   * - slice after the hold ECO (present)
     - +35.0 ps
     - +10.8 ps
     - R20, whole sign-off
   * - slice, present
     - +35.0 ps
     - +10.8 ps
     - R24, whole sign-off
   * - top, present grid and clock trees
     - +82.1 ps
     - +4.0 ps
     - R24, whole sign-off
   * - top with four slices, flat
     - +24.8 ps
     - +4.9 ps
     - R24, flat timing

Rebuilt in run R17, the slice's DEF and GDS came out byte for byte as those
that its whole sign-off read (SIGNOFF PASS, runs R12 and R20). The top's
grid and clock trees were last built for run R24, which is also the run of
its figures above.

Release 1.1 keeps release 1.0's grid, straps and clock trunk, and its ECO
adds 206 cells in filler sites and seven sinks on one clock leaf. Its
sign-off (run R29) gives the top 1.578% on VDD and 1.836% on VSS at the
virus power, against 1.578% and 1.834% for release 1.0 in the same run, and
1.781% and 2.067% with the slice fed at the M7 vias, against 2.4%. At 1.25
times that power the sums are 2.226% and 2.584%, against 3%. Its timing
after the ECO is +81.7 ps of setup at SS and +10.4 ps of hold at FF, and
+24.8 ps and +13.1 ps flat. Run R31 rebuilt it from a clean checkout with
the same figures and drew its maps on the scale of release 1.0's
(runs/r31_top_eco_ir_VDD.png and runs/r31_top_eco_ir_VSS.png, ``make
ir-maps-eco``). The worst points lie where release 1.0's do. It has no
repair listing, since it changes no strap, via or clock buffer.


7 The 1.1 GHz grade
===================

The grade (release 2.0) keeps release 1.0's bumps, feed points, slice grid
and the top's grid, and adds a third set of M7 straps over the west leg,
nine on each net at a 10.8 um pitch, half way between the core set and the
leg's own (runs/r33_top_1100_listing.txt, ``make repair-listing-1100``,
against release 1.1's top). Its drop limits are 0.3% for the slice and
2.1% for the top, with the top aimed at 1.9% (specification, section
18.2). The macro power views keep release 1.0's energy per access, so under
the grade's virus a ``fakeregfile_128x64`` draws 2.77 mW and a
``fakeregfile_64x64`` 1.31 mW on average (sign-off's per-instance figures,
leakage included, against 1.25 mW in release 1.1). The figures below are from the
grade's sign-off runs R33 (slice) and R37 (top, and both together) at the
virus power.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Analysis
     - VDD
     - VSS
     - Limit
     - Run
   * - slice, from ideal M6 pins
     - 0.253%
     - 0.239%
     - 0.3%
     - R33
   * - slice fed at the top's M7 vias
     - 0.269%
     - 0.263%
     - 0.3%
     - R33
   * - top
     - 1.563%
     - 1.892%
     - 2.1% (1.9% goal)
     - R37
   * - slice and top together
     - 1.833%
     - 2.155%
     - 2.4%
     - R37

At 1.25 times the virus power the sums are 2.29% and 2.70%, against 3%.
The slice draws 37.99 mW and the whole top 216.6 mW under the virus,
against 34.45 mW and 199.2 mW in release 1.1. The top's worst points lie
where release 1.0's do: VDD at (48.14, 319.95) by the drain FIFO's read
clock buffers, and VSS at (72.36, 302.40) by the fill FIFO's. Release
1.0's 1.834% on VSS, scaled by the grade's 10% to 2.02%, is 6% above the
grade's figure with the third set. No build of the grade without it was
analysed. The maps are
runs/r37_top_1100_ir_VDD.png, runs/r37_top_1100_ir_VSS.png and
runs/r33_slice_1100_ir_{VDD,VSS}.png (``make ir-maps-1100``). Run R32's
maps of the first grade top, runs/r32_top_1100_ir_{VDD,VSS}.png, show the
same drop within 0.001 points. The top's
first grid already holds the third set, so its map is also the map before
any repair, and no repair followed.

8 Not analysed
==============

Sign-off judges the static drop at the virus power and nothing else of the
supply. The following were not analysed:

* Dynamic drop, the supply noise of clock edges and of switching within a
  cycle, and the on-die decoupling that would limit it.
* Current density and electromigration of the straps, vias and rails.
  Sign-off writes each segment's current but does not judge it, and the
  project has no check of its own.
* The package, the bumps and their resistance. The top's analysis feeds
  each rail at ideal points on the M9 straps under its bump pads, and the
  slice's own analysis at ideal M6 pins.
* The effect of the drop on timing. Timing is signed off with each
  corner's library supply and no drop applied.
* Power at the slow and fast corners and at other temperatures, other
  seeds of the workload, and other modes (scan shift and BIST).
* Glitch power, which a run without cell delays does not show.
* The current inside the macros. The macros are black boxes with derived
  power views, and their current enters at their supply pins.
* The drop at 1.25 times the virus power, which is scaled from the runs at
  the virus power and not run itself.
