.. ============================================================================
.. r17_slice_ir_before_after.rst    Slice IR drop before and after, rebuilt
.. ============================================================================

R17 Slice IR drop before and after the repair, rebuilt
======================================================

Run R11 repaired the slice's static drop, and its cause and fix are given
there. The layout before that repair was not kept, so its maps could not be
made again and the repair could not be listed from the layouts. The flow now
builds the slice as it stood before the repair from committed files, in a
folder of its own (build/psb_slice_unrepaired), with ``make
final-slice-unrepaired``. Its recipes run the flow with ``IR_REPAIR=0``,
which leaves the kept M5 positions without straps and places each macro
clock buffer beside the macro's edge at its clock pins, where the legalizer
moves it into the row's end. Their stamps carry ``IR_REPAIR=0`` and the
variant's own file names, and the value never reaches the slice's own
recipes.

Both layouts were built from commit 2b62b68 with this change, 4 threads.
The rest of the flow is today's in both, so the unrepaired layout also has
the hold ECO of run R12, and its placement and clock tree differ from the
repaired one's, because the straps change the placement.

1 Runs
------

Two sign-off runs of ``--only power,ir`` were made, one after the other,
each with ``-j 4`` and its own ``--out``:

* ``r17_slice_ir_before``: ``make ir-slice-unrepaired``, which runs
  ``signoff run`` on build/psb_slice_unrepaired/psb_slice_unrepaired.toml,
  the slice's configuration with its DEF and GDS taken from the unrepaired
  build.
* ``r17_slice_ir_after``: ``signoff run signoff/psb_slice.toml`` on the
  slice as built.

The unrepaired run failed ``ir`` on both rails, as expected:

.. code-block:: text

   PASS  power        3 of 3 items passed, 186 s
   FAIL  ir           0 of 2 items passed, 248 s
           fail drop/VDD: 0.93429 % (at most 0.4), 6.54 mV at u_memory_u_bank1_macro3_u_macro_clock_buffer (48.708, 137.97)
           fail drop/VSS: 0.98186 % (at most 0.4), 6.87 mV at u_memory_u_bank1_macro3_u_macro_clock_buffer (48.708, 138.24)
   SIGNOFF FAIL psb_slice-unrepaired (not signed off): 1 passed; failed: ir

The repaired slice passed:

.. code-block:: text

   PASS  power        3 of 3 items passed, 202 s
   PASS  ir           2 of 2 items passed, 264 s
   figures: power_mw=34.448
   SIGNOFF PARTIAL psb_slice (not signed off): 2 passed

The figures are compared below, with those of R11's run before the repair.

=============================  ====================  ====================  ====================
figure                         R11 slice_ir_before   r17_slice_ir_before   r17_slice_ir_after
=============================  ====================  ====================  ====================
drop VDD                       0.934% (6.54 mV)      0.934% (6.54 mV)      0.184% (1.29 mV)
drop VSS                       1.003% (7.02 mV)      0.982% (6.87 mV)      0.208% (1.46 mV)
worst VSS point                bank 1 macro 2        bank 1 macro 3        port buffer of
                               clock buffer          clock buffer          ``upd_data[214]``
power                          34.6 mW               34.71 mW              34.45 mW
clock power                    n/a                   2.43 mW               2.26 mW
pins annotated                 n/a                   100% of 75,823        100% of 75,130
router violations              0                     0                     0
flow report, SS setup          +35.7 ps              +35.8 ps              +24.8 ps
flow report, FF hold           +8.6 ps               +13.6 ps              +11.8 ps
=============================  ====================  ====================  ====================

The rebuilt layout before the repair reads the same VDD drop at the same
buffer as R11's. On VSS the worst point moves from macro 2's buffer to
macro 3's, 0.02 points lower, since the placement and tree are not R11's.

2 Listing and maps
------------------

``make repair-listing-slice`` compares the two final DEFs and writes
r17_slice_repair_listing.txt. It lists 14 M5 straps added (one pair in each
of the seven kept positions, from y = 0.54 to 139.872 um), 1,806 VDD and
1,799 VSS via stacks added at V2, V3 and V4 with an M3 landing each, 182
vias added at V5 on each net, and no supply wire removed. The eight macro
clock buffers moved as R11 gives (bank 0 from x = 10.098 to 11.286 um, bank
1 from 48.276 to 46.44 um, 46.332 um for macro 2). The listing also holds
222 other clock buffers that the tree builder placed differently, added or
removed on the two placements.

``make ir-maps-slice`` drew the maps r17_slice_ir_before_VDD.png,
r17_slice_ir_before_VSS.png, r17_slice_ir_after_VDD.png and
r17_slice_ir_after_VSS.png from the voltage files of the two runs (with
``SLICE_IR_BEFORE`` and ``SLICE_IR_AFTER`` set to their folders), all on a
scale of 0 to 1.0%. They show the same hot spots as R11's at the bank 1
macros' clock buffers before the repair, and a slice below 0.21% after it.

.. image:: r17_slice_ir_before_VDD.png
   :width: 240
   :alt: VDD drop before the repair

.. image:: r17_slice_ir_after_VDD.png
   :width: 240
   :alt: VDD drop after the repair

3 The repaired layout
---------------------

The flow scripts of the grid and clock tree changed, so make rebuilt the
slice's own grid stage and every stage from the clock tree on. The grid's
database came out unchanged (placement was not redone), and final.def and
final.gds came out byte for byte as before. The sign-off run above read the
same DEF as the slice's last whole sign-off.

4 Not checked
-------------

Only the power and ir checks ran. The unrepaired layout had no DRC, LVS,
timing or other sign-off check, and the flow-report figures in the table
are not sign-off's. The top was not rebuilt, and the top's repair has no
listing from the layouts yet, since no unrepaired top exists. A first run
of ``r17_slice_ir_after`` overlapped by about a minute with the rebuild
above, which rewrote the slice's DEF with the same bytes while the run was
reading it. That run read the same checksum and figures and was made again
alone; the figures above are from the second run.
