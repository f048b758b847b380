.. ============================================================================
.. r24_closing_signoff.rst    Closing run: make signoff from a clean checkout
.. ============================================================================

R24 Closing run
===============

One ``make signoff`` was run from a clean clone of commit c6159cb, with an
empty build folder, 8 threads for the flow and ``SIGNOFF_FLAGS="-j 8
--record"``. It synthesized both levels, built the slice to GDS and its
views, signed the slice off, built the top to GDS, signed the top off and
then ran every own check and every failing case of the project. It ended
with exit 0 after 4,357 s: synthesis and the slice's layout and views took
about 1.5 minutes, the slice's sign-off 10 minutes, the top's synthesis and
layout 4.5 minutes, the top's sign-off 35.5 minutes and the own checks 21
minutes.

1 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS psb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kiskadee_psb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  electrical   13 of 13 items passed, 874 s
   PASS  slack        45 of 45 items passed, 881 s
   PASS  power        4 of 4 items passed, 990 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  clocks       13 of 13 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 2026 s
   PASS  routing      5 of 5 items passed, 2074 s
   PASS  ir           2 of 2 items passed, 2122 s
         drop/VDD: 1.5776 % (at most 2), 11 mV at u_drain_fifo_g_macro_7_u_sram_u_macro_rclk_buffer (48.141, 319.95)
         drop/VSS: 1.8344 % (at most 2), 12.8 mV at remap41300 (71.928, 291.06)

The slice's layout is byte for byte that of runs R12 and R20, and its
figures are unchanged. The top's figures, which ``--record`` wrote to
runs/signoff.csv, are listed below with those of run R21.

===========================  ==============  ==============
top figure                   R21             R24
===========================  ==============  ==============
setup slack, SS              +88.0 ps        +82.1 ps
hold slack, FF               +8.8 ps         +4.0 ps
power at the virus load      199.45 mW       199.14 mW
IR drop VDD / VSS            1.577 / 1.766%  1.578 / 1.834%
standard cell area           7,337.8 um2     7,164.1 um2
wire length                  934,521 um      926,854 um
mutants, all / control       29/30, 19/20    29/30, 19/20
===========================  ==============  ==============

The two top survivors are the same as before (21 and 95), within the bars.

2 Own checks
------------

Every own check passed, and every failing case failed as it must.

=====================================  ======================================
check                                  result
=====================================  ======================================
shift simulation, slice                4 chains, 3,541 flip-flops
shift simulation, top                  16 chains, 22,992 flip-flops
four-state reset check                 both levels, no control output unknown
flat timing, SS / FF                   setup +24.8 ps, hold +4.9 ps at FF
slice utilization at freeze            53.0%
channels between slices                5.562 um (macros 6.652 um)
placed instances, whole design         146,206 (+12.5%, tolerance 15%)
SLVT share, whole design               4.0%
``clk`` skew SS / TT / FF              23.5 / 24.4 / 25.6 ps (goal 30 ps)
``clk`` latency SS                     536.3 ps (target 550 ps)
``noc_clk`` skew SS, latency SS        11.9 ps, 253.5 ps
slice and top drop together            VDD 1.780%, VSS 2.065% (limit 2.4%)
row rate at four lanes                 500 rows per 1,000 cycles
=====================================  ======================================

3 Maps and listing
------------------

The top was also built before its IR repair from the same commit (``make
final-top-unrepaired ir-top-unrepaired``, a clone of its own, with the
slice's sign-off report of this run beside it). It drops 2.181% on VDD and
2.149% on VSS, and fails the ``ir`` check as it must. The maps
r24_top_ir_before_VDD.png, r24_top_ir_before_VSS.png,
r24_top_ir_after_VDD.png and r24_top_ir_after_VSS.png (``make
ir-maps-top``) and the listing r24_top_repair_listing.txt (``make
repair-listing-top``) come from that build and from this run's final
layout. A first try of the unrepaired run in that clone, before the slice's
report was copied in, counted the slices at no power (61.2 mW in all), and
its figures were not used.

4 Layout pictures
-----------------

.. image:: r24_top_routed.png
   :width: 400
   :alt: routed top, four slices on the south leg, FIFO columns in the west leg

The slice's picture of this run equals r12_slice_routed.png byte for byte.

5 Attempts before this run
--------------------------

Four starts of the same command were stopped or failed before this run,
each in a fresh clone with an empty build folder. The first, at commit
c3bc779, was stopped during the slice's sign-off, because trial E7 of run
R23 had just shown a better skew with a change to the clock balance. The
second, at commit 2fbe28f, which holds that change, and the third, at
c6159cb, were stopped within their first minute: the second so that the
run would include the corrected derivation of the latency target and the
record of E7, the third so that the release bars could be applied in the
same run. The fourth, at c6159cb with ``SIGNOFF_FLAGS="-j 8 --record
--release"``, ended at the slice's sign-off after 93 s:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures are therefore recorded here, and the release bars were applied
in runs of their own (run R25).

6 What changed since run R21
----------------------------

The trials of run R23 led to three changes in the top's scripts: the route
stage sizes up drivers of routed loads near the slew limit with the test
controls free, hold repair behind the tree pads only the ends that miss the
margin, and the clock balance reads the slices' insertion at their pins'
slew. With the last change the latency target was derived again (550 ps
from 530 ps). In this run the route stage found no driver to size, since
no routed load came within 85% of its limit.
