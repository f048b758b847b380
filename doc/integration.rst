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
levels from the checkout and copies the views below into
``build/handoff/psb_slice`` and ``build/handoff/kiskadee_psb``, with a file
``MANIFEST.tsv`` that lists each file with its checksum, the commit that made
it and the run named on the command line (``HANDOFF_RUN``). None of these
files is kept in the repository.

In run R24 the whole target was run after ``make signoff`` in the same
clean checkout. It wrote 22 files, and the checksums of both levels' DEF
and GDS, the slice's abstract and timing views and the constraints equal
those of the files that the two sign-off runs read. The manifest marks the
commit as modified, because the record of that run's figures had just been
written into runs/signoff.csv of the checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - View
     - Files
     - Checked against
   * - Slice abstract
     - ``psb_slice.lef``
     - Read by the top's placement, routing and GDS merge. The top's DRC and
       LVS read the slice's own GDS, not the abstract.
   * - Slice timing views, SS, TT and FF
     - ``psb_slice_{SS,TT,FF}.lib``
     - The top's sign-off timing reads them. Flat timing of the top with the
       four slices' netlists and parasitics checks the same paths without
       them.
   * - Slice netlist, parasitics, database, GDS
     - ``psb_slice.{v,spef,odb,def,gds}``
     - The slice's sign-off (equivalence with the RTL, gate-level bench, DRC,
       LVS, timing on its own extraction). The project's SPEF is not compared
       with the sign-off's extraction.
   * - Top abstract
     - ``kiskadee_psb.lef``
     - Not read by any tool of the project. No die-level trial has been made.
   * - Top timing views, SS, TT and FF
     - ``kiskadee_psb_{SS,TT,FF}.lib``
     - Not read by any tool of the project. Written as the slice's are, one
       corner a session and from constraints without driving cells.
   * - Top netlist, parasitics, database, GDS
     - ``kiskadee_psb.{v,spef,odb,def,gds}``
     - The top's sign-off, with the open items that the README lists.
   * - Constraints by mode
     - ``*.func.sdc``, ``*.shift.sdc`` of each level
     - Used by the flow and by sign-off as committed.

The abstract of the top is 359.154 um by 324.81 um, the bounding box of the
L outline. Its blockages cover the L on every layer up to M9 and leave the
notch free for the router. OpenROAD reads it as one macro with 40 blockage
rectangles (checked on run R14's database).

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

10 Releases
===========

Release 1.0 is the design that ``make signoff`` rebuilds and signs off.
Release 1.1 adds the ``SOURCE_ID`` register and its field in every drain
header (Kiskadee-PSB Interface, sections 4.3 and 6.1). It is a functional
ECO on release 1.0's routed top, built by ``make signoff-eco`` from that
rebuild, and not a metal-only change, because release 1.0 has no spare
cells. The slices are the same in both releases, byte for byte. The ECO
adds cells in filler sites only, moves no cell of release 1.0, and adds
delay cells on the data side of the top's hold ends that were under 10 ps
at FF. A die built for release 1.0 takes release 1.1's views in their
place. At its ports release 1.1 differs only in drain header bits [14:8],
in writes to address 0x01, and in the length and polarity of scan chain 0.
