.. ============================================================================
.. r38_spare_builds.rst    Release 2.1, first builds and tree trials
.. ============================================================================

R38 Release 2.1, first builds and tree trials
=============================================

Run R38 covers release 2.1's first builds of both levels, made at 4 and 8
threads in working folders while the spare steps were written (commits
b5b7a94 to e039d6e hold their final form), and fifteen builds of the
slice's clock tree stage alone. Nothing of it was signed off whole; run
R39 builds and signs off the final form from a clean checkout.

1 Slice tree
------------

The insertion figures below are the earliest register's clock arrival at
the tree stage, with placement parasitics, read by
``scripts/tree_insertion.tcl``, as differences from release 1.0's slice
(202.38 and 205.86 ps at SS, 144.75 and 147.15 ps at TT, rising and
falling edge). Trials e0 to e4 rebuilt the tree on release 2.0's placed
slice, s0 to s6 on release 2.1's.

=====  ==========================================  ========  ========  ========  ========
trial  tree                                         SS rise   SS fall   TT rise   TT fall
=====  ==========================================  ========  ========  ========  ========
e0     release 2.0's, LVT BUFx4 x8 x12, root x12      +6.9     +14.4      +7.7     +10.2
e1     e0 with an SLVT root                            -7.4      -3.1      -0.2      +1.3
e2     e0 without BUFx4                                -5.4      +2.1      -1.6      +0.3
e3     SLVT BUFx4, x8, x12, root LVT x12              -18.5     -19.4     -10.3      -9.8
s0     release 2.0's, on release 2.1's slice           +3.7     +10.1      +4.1      +6.0
s2     s0 without BUFx4                                -5.7      +1.4      -1.5      +0.7
s4     SLVT BUFx4, x8, x12, root LVT x8                -4.3      -3.1      +0.1      -0.0
s6     SLVT BUFx8, x12, root LVT x12                   -5.5      -3.0      -0.3      +1.0
trim   s4, root sized to LVT BUFx5                     -1.6      -1.6      +1.3      +0.8
=====  ==========================================  ========  ========  ========  ========

Every LVT tree put an ungated lane register first, behind five buffers that
delay the falling edge about 2 ps each more than the rising edge at SS, so
its two edges lay 10 to 11 ps apart, where release 1.0's earliest register,
behind a clock gate, has 3.5 ps. No uniform shift can bring both edges of
such a tree within 3 ps. SLVT buffers bring the two edges within about
3 to 5 ps, and the whole tree then lies early by an amount that the root's
size sets. The builder's response to the root size is not monotonic
(s4, s5 with an LVT BUFx6f and s3 with an LVT BUFx12 gave -4.3, -18.6
and -21.2 ps at SS), so the tree stage builds the tree with an LVT BUFx8
root and then tries each root size of a list on the built tree, which
moves every register alike; ten sizes took 15 s. The slice's final views
of that build lie -2.2 and -3.1 ps from release 1.0's least insertion at
SS, +0.2 and -0.5 ps at TT and +2.2 and +1.0 ps at FF.

2 Spare placement
-----------------

The slice took eight clusters from the first build on. The top's build
stopped four times, and each stop gave a change:

========================================================  ==========================================
what stopped                                              change
========================================================  ==========================================
structure check's netlist reader: tie cell and net both   the tie cell's role is ``tielo``
named ``spare_NN_tie``
scan stitch: a 197 um hop to a spare flop in the empty    the lower west leg is kept free of logic
lower west leg
scan stitch: a 151 um hop to a spare flop above the       the rows above the slices are kept free of
slices                                                    logic
scan stitch: 161 and 172 um hops from clk spare flops at  clusters in the FIFOs' area take noc_clk
the leg's north end to the scan pins
fill: 7,354 um2 of rows left empty under the blockages    the blockages turn soft after routing
========================================================  ==========================================

A soft blockage over the free areas let seven of the repair's buffers in,
and a hard one over whole rows put 922 tap cells under it, which the
placement check fails, so the areas are blocked row by row between their
tap cells.

The slack rule's registers moved between the trial placement and the real
one. The table gives the worst distance from a register of each group to a
cluster in the top's placed layout, against 10 um.

===========================================  =====  =====  =====  =====  =====
slack clusters from                          count  input   skid  issue   slot
===========================================  =====  =====  =====  =====  =====
a global placement without the flow's bands     14   11.3   10.3   21.9   25.3
one trial of the flow's own stages              14   12.3   21.6   13.0   11.6
two trials                                      25    9.7   13.4    7.7    8.5
three trials                                    32   10.5   16.1    9.4    9.4
===========================================  =====  =====  =====  =====  =====

Each round of clusters moves the registers again, and the lone
``u_spine.skid_valid`` register moved most. Two rounds were kept, which
leave one group over the goal.

3 What failed or went unchecked
-------------------------------

Release 2.1's first top was not routed with the final spare steps in this
run, and neither level was signed off whole; the logic, slack and
electrical groups ran once on the slice (all passed but the structure
check, which failed on the allowance of K2 in the design review). The
trials' figures are from stage databases with placement parasitics only.
