.. ============================================================================
.. r19_top_clock_trunk.rst    Top clock trunk and M7 straps by region
.. ============================================================================

R19 Top clock trunk
===================

This run was made in a separate checkout at commit 9e2abf1 (before the reset
and scan changes of run R18) with the clock and grid scripts that commit
9248060 then took over unchanged, with 8 threads. The whole design was
rebuilt with everything in it at run R20.

In run R14 the tree builder made the core tree from the ``clk`` pin in the
southwest corner as one tree over the whole L, and balanced it to the
slices' insertion with strings of single buffers: 16 levels before the first
clock gate, and the registers at 653 to 729 ps at SS. The routed top's
paths show why that latency is expensive. On every register-to-register
path the timer credits the common clock path (up to 98 ps at SS), but on
an input, whose delay refers to the clock pin of the register nearest the
mean, the reconvergence line reads 0.0. The 5% derates therefore cost each
input 10% of the whole latency, and hold repair put in 19,203 cells. The
NoC tree carried the shift-mode delay chain of 22 cells after its mux, so
the functional ``noc_clk`` passed them too and reached its registers at
697 ps. The M7 straps at 5.4 um over the whole top took tracks from the tree
in the spine strip, and the skew of ``clk`` rose from 49.5 to 75.5 ps.

The core clock now runs on a trunk of ``BUFx12f`` buffers placed by script:
from the root mux east along the south edge of the spine strip to an H 15 um
below the slices, which drives the four slices' clock pins over equal
wires, and north up the west leg. The sinks are cut into regions (the spine
under each slice, bands of the leg 70 um tall), each with a buffer at its
centroid that drives a tap beside every clock gate and one tap for the
other registers. The clock gates are moved to
the centroid of their registers, and the builder makes only the trees below
the taps, the gated trees first. Delay cells bring every tap and slice pin
to the latest group on the placement, again on the global routes, and after
detailed routing on the extracted wires, where only the groups more than
22 ps below the latest register are lifted, as an ECO with every other cell
held. The NoC delay chain now sits on the scan clock's way into the NoC mux,
on both of the mux's ``scan_clk`` pins. The M7 straps run at 10.8 um over
the spine strip and at 5.4 um over the slices and the west leg. The limits
of the own clock check were derived anew: skew 30 ps (unchanged) and
latency 530 ps (from 660).

The own checks of the final layout (``make check-final-top``) report:

.. code-block:: text

   PASS  skew SS  clk         26.3 ps (limit 30 ps)
   PASS  latency SS  clk        522.1 ps (limit 530 ps)
   PASS  skew SS  noc_clk      9.5 ps (limit 30 ps)
   PASS  latency SS  noc_clk    254.2 ps (limit 530 ps)
   PASS  placed instances       147,590 (+13.5% from about 130,000, tolerance 15%)

Sign-off of timing (``--only slack,electrical``) on the same layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 510 s
   PASS  slack        36 of 36 items passed, 510 s
   figures: period_ns=1 setup_slack_ns=0.041415 hold_slack_ns=0.00899

Sign-off of the drop (``--only power,ir``) and the combined check
(``make ir-combined-grid``) on the same layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 277 s
   PASS  ir           2 of 2 items passed, 996 s
   drop/VDD 1.6099 % (at most 2), 11.3 mV at (71.955, 319.95)
   drop/VSS 1.9327 % (at most 2), 13.5 mV at (71.928, 320.22)
   VDD     1.610%   0.202%   1.812%  pass
   VSS     1.933%   0.231%   2.164%  pass

The drop now peaks at the west leg's north edge, by the top of the FIFO
columns, and on VSS it rose from 1.75% (run R14) to 1.93%. The leg's straps
are those of run R14, so the rise comes from the cells placed there, most
likely the leg's northmost trunk station and its delay cells, which switch
every cycle. This was not analysed further.

The figures before and after are listed below. Latency is the latest clock
pin, and skew the spread over all clock pins of the clock, slices by their
mean insertion, as the own check gives them.

=========================================  =====================  =====================
figure                                     R14                    R19
=========================================  =====================  =====================
``clk`` latency SS / TT / FF               728.7 / 534.3 / 422.7  522.1 / 387.9 / 311.7
``clk`` skew SS / TT / FF                  75.5 / 56.2 / 47.4     26.3 / 24.5 / 24.7
``noc_clk`` latency SS / TT / FF           696.5 / 503.4 / 391.9  254.2 / 184.4 / 146.2
``noc_clk`` skew SS / TT / FF              5.8 / 7.6 / 10.0       9.5 / 8.3 / 10.0
hold cells put in by repair                19,203                 14,021
placed instances of the whole design       152,777 (+17.5%)       147,590 (+13.5%)
setup func SS / TT / FF (sign-off)         +5.8 worst of all      +41.4 / +179.6 / +252.3
hold func SS / TT / FF (sign-off)          +6.6 worst of all      +30.8 / +16.6 / +9.0
setup shift SS / TT / FF (sign-off)        (in the above)         +1661.3 / +1748.8 / +1799.1
hold shift SS / TT / FF (sign-off)         (in the above)         +30.8 / +16.6 / +9.0
flat timing func SS setup, FF hold         +11.7, +13.1           +24.8, +8.7
IR drop VDD / VSS, top                     1.55% / 1.75%          1.61% / 1.93%
combined IR VDD / VSS                      1.751% / 1.980%        1.812% / 2.164%
=========================================  =====================  =====================

The first sign-off of this run failed hold in shift mode by up to 76 ps on
17 crossings from the NoC read pointers into the core synchronizers: the
delay chain had gone onto one of the two ``scan_clk`` pins of the NoC mux,
and the timer took the other. With the chain on both pins these pass. The
first power run stopped in the netlist reader, because each tap's cell and
net had the same name. A second one ran with the slices unloaded, since the
build held no report of the slice's own run, and read 1.92% on VSS at the
leg's north edge (72, 320) um. It was repeated with that report in the
build, each slice drawing its own run's 34.45 mW.

Not run on this layout: the whole sign-off, the four-state reset check, the
shift simulation of the chains and the faulty cases of the own checks. The
slice fed at the top's M7 vias was not run again, because its feed points
are those of run R14 (``make ir-feed-sources-check`` matches, 286 on each
net), and the combined check reads that run's slice figures. The
``record`` check will differ from ``runs/signoff.csv`` until the figures of
a whole run are written there. The latency of 530 ps rests on the slices'
views of their present run and must be derived again when they change.
