.. ============================================================================
.. r14_top_ir_repair.rst    Top IR repair by denser M7 straps
.. ============================================================================

R14 Top IR repair
=================

Run R13's whole sign-off of the top read a static drop of 2.18% on VDD at
``u_slice1`` and 2.15% on VSS at ``u_slice2`` against the top's 2.0%, with
each slice drawing its own run's 34.4 mW, and a first run without the
slices' load had read 2.20% on VSS at the fill FIFO's columns. M7 is the
top's only layer over the slices, and its straps stood 10.8 um apart, so
every slice's current and the FIFO macros' current reached M8 through few
vias. A trial with M7 straps over the FIFO macros alone (run R13) reached
2.02% and left via faults between stacked macros.

The repair halves the M7 strap pitch over the whole top, at commit 62f2234.
The changes to the grid are listed below.

=============================  ==========================  ==========================
item                           before (R13)                after (R14)
=============================  ==========================  ==========================
M7 straps, VDD and VSS         0.544 um, pitch 10.8 um     0.544 um, pitch 5.4 um
M6 to M7 vias                  at every M7 crossing        the same, twice as many
M7 to M8 vias                  at every M8 crossing        the same, twice as many
straps over a slice            12 (6 a net)                22 (11 a net)
slice feed points at M7 vias   156 a net                   286 a net
clock and other buffers        not moved                   not moved
=============================  ==========================  ==========================

The figures before and after are listed below, from the whole sign-off of
each run and the project's own checks.

=====================================  =================  =================
figure                                 R13 (ffda35c)      R14 (62f2234)
=====================================  =================  =================
drop VDD, top                          2.18%              1.55%
drop VSS, top                          2.15%              1.75%
slice fed at the M7 vias, VDD / VSS    0.228% / 0.261%    0.202% / 0.231%
combined, VDD / VSS                    2.407% / 2.409%    1.751% / 1.980%
setup, worst of modes and corners      +37.1 ps           +5.8 ps
hold, worst of modes and corners       +14.4 ps           +6.6 ps
router violations                      0                  0
clock skew of clk at SS (own check)    49.5 ps            75.5 ps
=====================================  =================  =================

The whole sign-off of the top, from the main checkout at commit 62f2234
with the slice's own run of the same slice, ended as below. The drop now
peaks at the FIFO columns in the west leg, and the combined check passes
(``make ir-combined-grid``). The denser straps took M7 tracks from the
trees and the routes: setup fell from +37.1 to +5.8 ps at SS, hold from
+14.4 to +6.6 ps at FF, and the own check's clock skew of clk rose from
49.5 to 75.5 ps at SS. Flat timing, the shift simulation of all sixteen
chains and the own checks of the final layout were run again on this
layout: flat timing passes in both modes at SS and FF (setup +11.7 ps at
SS, hold +13.1 ps at FF), the shift simulation passes on all sixteen chains
(22,990 flip-flops), channels stay at 5.56 um and SLVT at 4.1%, and the
placed instance count (152,777, +17.5%) and the clock skew fail as listed.
The four-state reset check was not run again on this layout; it passed on
the netlist of commit ffda35c.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 692 s
   PASS  drc          3 of 3 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  routing      5 of 5 items passed, 1822 s
   SIGNOFF OPEN kiskadee_psb (not signed off): 26 passed; open: equiv, rtl, crossings

The maps after the repair are below; those before it are in run R13's
record.

.. image:: r14_top_ir_after_VDD.png
   :width: 320
   :alt: VDD drop of the top after repair

.. image:: r14_top_ir_after_VSS.png
   :width: 320
   :alt: VSS drop of the top after repair
