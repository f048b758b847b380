.. ============================================================================
.. r40_fill_allocation.rst    Release 2.0.1, fill allocation mended
.. ============================================================================

R40 Release 2.0.1, fill allocation mended
=========================================

The fill parser of every release up to 2.1 allocated a fill packet's rows
all at its header, and only once ``tail`` - ``free`` + rows <= 256. Two
streams that the interface allows then hang the block: a 200-row packet
after a 100-row one at ``TILE_SHIFT`` 7, whose rows 100 to 127 complete
tile 0 but which needs room that only tile 0's drain frees, and an update
at offset 200 sent ahead into a packet of 128 rows behind one of 192 at
``TILE_SHIFT`` 6, with the first tile's shrink behind the update.
Release 2.0.1 is release 2.0 with the parser's allocation made row by row
(commit 8126519), its bench's allocation test (commit 6ca0e82) and the
message model's new rule (commit f3bd9d1), laid out again under
``build/grade_1100_alloc`` (commit d9a9f19). All runs below used 4 layout
threads.

1 RTL, bench and model
----------------------

``eco/fill_alloc.patch`` takes a fill header at once and allocates one
slot a cycle while the packet has rows without a slot and a slot is free,
starting in the header's cycle; a data row's flits are taken, or a zero
row written, only once its slot is allocated. On the mended RTL at
0.909 ns the twelve runs of release 2.0's bench and the allocation test
pass at eight and at four lanes, and the workload gives 1,000 rows a
kcycle (500 at four lanes, 1,000 scaled). The allocation test's cases took
1,445, 1,494 and 6,213 clk cycles to drain at eight lanes (1,445, 1,494
and 6,218 at four). On release 2.0's RTL each case drains nothing within
its bound::

    case 1: nothing drained within 3779 clk cycles, 0 of 3 drain packets
    case 2: nothing drained within 3543 clk cycles, 0 of 5 drain packets
    case 3: nothing drained within 13675 clk cycles, 0 of 4 drain packets

The test also passed at 1.0 ns and in the four-state simulator at eight
lanes. Of the three mutants that write before their slot is allocated,
each fails case 3 on a drained row with the RTL's assertions off (tile 0,
row 0 or row 63) and on an assertion with them on; cases 1 and 2 alone
pass them, since at the full drain rate no row waits for its slot. The
core unit bench compiles on the patched copy and passes its directed and
random runs; its ``small_tiles`` and ``config`` runs fail there, and on
release 2.0's RTL alike, only on drain header bits 14 to 8, the
``SOURCE_ID`` field of release 1.1, which its model leaves at 0.

``make model`` gave all 29 runs as expected in 6 min 25 s. The new rule
passes (``messages`` 4,226,944 states in 122 s, ``messages_reset``
5,922,020 in 184 s), and the old rule, variant M8, deadlocks on zero fills
of 1, 2 and 2 rows with an update sent ahead to the third packet's first
row.

2 First build of the top
------------------------

Release 2.0.1's slice came out with release 2.0's DEF and GDS checksums,
since its RTL and settings are release 2.0's. Its top synthesized to 23,244
cells (release 2.0: 23,133) and was routed with release 2.0's settings.
Its sign-off, the first of the new names, passed 28 checks and failed
``levels``: the slice's run had read the grade's shared sources, so its
slice RTL did not match the top's by path. The slice's configuration now
reads release 2.0.1's own copy (designs/psb_slice_1100_alloc.json). The
figures of that first top are in the table of section 3 (build A).

Every own check passed on it but the drop-in check, with nine misses::

    clk       SS     min  fall     20.0     500.1     486.2   +13.9  FAIL
    noc_clk   SS     min  rise    319.1     228.4     247.6   -19.2  FAIL
    noc_clk   SS     min  fall    319.1     225.6     249.4   -23.8  FAIL
    noc_clk   SS     max  fall    319.1     289.1     300.9   -11.8  FAIL
    clk       TT     min  fall      5.0     367.1     355.7   +11.3  FAIL
    noc_clk   TT     min  rise    160.0     159.7     174.0   -14.3  FAIL
    noc_clk   TT     min  fall    319.1     171.6     187.5   -15.8  FAIL
    noc_clk   FF     min  rise    160.0     125.4     137.0   -11.6  FAIL
    noc_clk   FF     min  fall    319.1     138.4     150.5   -12.0  FAIL

The ``clk`` falling edge is release 2.0's miss, from the same slice. The
``noc_clk`` misses are new: the builder's NoC tree for this netlist
reached the registers 20 ps earlier than release 2.0's at SS at the tree
stage (mean 226.0 against 246.0 ps, placement parasitics) and spread
wider (219.7 to 240.1 ps against 241.2 to 250.6 ps).

3 NoC tree trim
---------------

``flow/noc_tree_trim.tcl`` runs after the top's tree stage of this
variant. It puts delay cells behind the ``noc_clk`` port buffer, ahead of
the NoC root's functional inputs, so that every ``noc_clk`` register
moves alike in func and the scan clock's path, with the trees' balance in
shift, stays as the tree stage left it. It tries one or two cells of
BUFx2 to BUFx5 and keeps the chain nearest its reference at SS, TT and
FF. Three builds were made; build C is kept. Builds A, B and D were made
from the working tree before commit d9a9f19, which holds build C's
settings; build A's are those of d9a9f19 without the trim.

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 14 28

   * - Build
     - Trim
     - ``clk`` skew, latency at SS
     - Drop-in misses
     - Worst drop-in figure
   * - A
     - none
     - 24.5, 542.6 ps
     - 9
     - ``noc_clk`` SS min fall -23.8 ps
   * - B
     - one BUFx5 for release 2.0's mean, constraints read once
     - 24.6, 559.1 ps: latency over 550
     - 14
     - ``clk`` SS min fall +32.8 ps
   * - C
     - one BUFx5 for release 2.0's mean, constraints read again
     - 22.9, 539.0 ps
     - 5
     - ``clk`` SS min fall +15.2 ps
   * - D
     - one BUFx3 for release 2.0's earliest and latest registers
     - 34.5, 539.5 ps: skew over 30
     - 0
     - within 10 ps

In build B the repair after the trim read the port delays at the tree's
old arrival and padded 107 NoC ends for hold (43 and then 108 ends found);
the routed top then took ``clk`` 17 ps later at its registers (mean 546.4
against 529.8 ps), past the latency goal. Reading the constraints again
after the trim left 10 hold cells (build C). In build D the routed
balance left ``u_slice1`` 34.5 ps before the latest register. Build C
misses the drop-in on five figures, listed in signoff/pending::

    clk       SS     min  fall     20.0     501.4     486.2   +15.2  FAIL
    noc_clk   SS     max  rise    319.1     292.3     279.9   +12.4  FAIL
    noc_clk   SS     max  fall    319.1     314.5     300.9   +13.6  FAIL
    clk       TT     min  fall     20.0     371.9     360.1   +11.7  FAIL
    noc_clk   TT     max  fall    319.1     232.1     221.5   +10.6  FAIL

Build C's layout was rebuilt from the committed settings with the same
DEF checksum (77be09377f2d3900b6ceb8efb3943803).

4 Closing run
-------------

A clean checkout of commit de63505 ran ``make signoff-1100-alloc
SIGNOFF_FLAGS="--record -j 8"``, with an empty build folder, beside the
landing checks of the same commit. Its slice and top have the DEF
checksums f028cf635d8e1133d28424760abb46fa (release 2.0's slice, R37) and
77be09377f2d3900b6ceb8efb3943803 (build C). Both levels gave SIGNOFF PASS
and wrote their first ``record`` rows::

    SIGNOFF PASS psb_slice_1100_alloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kiskadee_psb_1100_alloc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    drop/VDD 1.5046 % (at most 2.1), 10.5 mV at u_fill_fifo_g_macro_2_u_sram_u_macro_rclk_buffer (71.955, 290.79)
    drop/VSS 1.8599 % (at most 2.1), 13 mV at clkbuf_0_clock_tap_leg_4_net (72.198, 306.18)
    ir_drop_pct 1.8599 (at most 1.9)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0, run R37
     - Release 2.0.1, run R40
   * - setup at SS, slice and top
     - +43.1, +13.0 ps
     - +43.1, +19.1 ps
   * - hold at FF, slice and top
     - +12.4, +12.4 ps
     - +12.4, +13.3 ps
   * - flat timing, setup SS and hold FF
     - +39.0, +12.9 ps
     - +39.0, +12.9 ps
   * - drop, top, VDD and VSS
     - 1.56%, 1.89%
     - 1.50%, 1.86%
   * - drop, slice fed at the top's M7 vias, VDD and VSS
     - 0.269%, 0.263%
     - 0.269%, 0.263%
   * - slice and top together, VDD and VSS
     - 1.83%, 2.16%
     - 1.77%, 2.12%
   * - top ``clk`` skew and latency at SS
     - 25.6, 542.4 ps
     - 22.9, 539.0 ps
   * - placed instances, whole design
     - 147,785
     - 147,972
   * - SLVT share, whole design
     - 4.8%
     - 4.5%
   * - top cells synthesized
     - 23,133
     - 23,224

The landing checks of the same commit passed 17 of 17 in 1,804 s. Their
first run, at commit 8f288d0, had failed the top's design check on a bench
of 13 runs, where sign-off allows 12; the allocation run now takes the
place of the second random run (commit de63505), and a first clean make
at 8f288d0 was stopped for the same reason.

After the two sign-off runs the same make fed the slice at the top's M7
vias, drew the drop maps and ran release 2.0.1's own checks. Every one
ended as it must but the drop-in check, whose five misses are those of
build C (section 3): the shift simulation through all 16 top chains
(23,008 flops) and 4 slice chains, the four-state reset checks, flat
timing, channels, instances, SLVT, clock trees, the feed lists, the
combined drop, the bench at four lanes (12 runs) and the drop-in cases.
The drop-in check's reference, release 1.1's views, was built in the same
make, and release 1.0's slice and top and release 1.1's top came out with
R31's DEF checksums. When this record was written, the case check
(``check-alloc-cases``) had ended as it must on seven of its ten runs
(five cases at two lane counts) and was still running; the same check
passed all ten in the development tree earlier on the same cases.

``make handoff HANDOFF_RELEASE=2.0.1`` was then run in the same clone,
beside the case check, and exited 0 with 38 files (its manifest names
the commit as modified, since ``--record`` had written
runs/signoff.csv)::

    handoff sign-off: psb_slice_1100_alloc PASS on build/grade_1100_alloc/psb_slice/final.def, 6 mode and corner figures
    handoff sign-off: kiskadee_psb_1100_alloc PASS on build/grade_1100_alloc/kiskadee_psb/final.def, 6 mode and corner figures
    handoff-sdc-check: all 12 SDCs give sign-off's slack within 1 ps
    handoff-views-check: the top's views load and time every budgeted port at SS FF

Its failing cases failed as they must.

Not run: ``signoff run --release`` on release 2.0.1's levels.
