.. ============================================================================
.. r12_slice_hold_eco.rst    Hold ECO on the routed slice
.. ============================================================================

R12 Slice hold ECO
==================

The slice's flow is that of commit 9e49cd2 with a hold ECO added after
detailed route. It was rebuilt to GDS and views with 4 threads. Sign-off
ran whole twice on that layout with ``signoff run signoff/psb_slice.toml
-j 4``, first as ``signoff_slice`` and then with ``--record`` as
``signoff_slice_record``.

1 Cause
-------

Run R11 failed hold at FF by 0.8 ps from ``upd_data[255]`` to
``upd_data_q[255]``, where the flow's report read +6.6 ps on the same
layout. Sign-off reads the constraints in one session per corner, after
the parasitics, so the input delays count from the registers' mean clock
arrival at that corner on the extracted wires. The flow's stages read the
constraints before any parasitics and with three corners loaded. The
register that the SDC then takes as its reference arrives 126.9 ps after
the clock edge at FF, against 121.6 ps in sign-off, so the hold slack of
every input port read 5.3 ps too high. Most of the remaining 2.7 ps comes
from extraction, since the port buffer's output net reads 8.26 fF in the
flow and 7.20 fF in sign-off.

The endpoint is compared below. The ECO's timing reads the parasitics for
each corner, then the constraints, then the parasitics again.

========================  ==============  ==============  ==============
figure at FF              flow report     ECO timing      sign-off R11
========================  ==============  ==============  ==============
reference clock arrival   126.9 ps        122.2 ps        121.6 ps
hold slack                +6.6 ps         +1.9 ps         -0.8 ps
========================  ==============  ==============  ==============

2 Fix
-----

The ECO runs in the route stage's recipe, on the database that detailed
route has just written. Fill reads that stage's database by name, so the
ECO saves its result under the same name, and fill, final, GDS and views
follow unchanged. The steps are listed below.

1. Read the routed database, the libraries of the three corners, the
   route stage's SPEF for each corner (``read_spef -corner``), the
   constraints, and the SPEF again, which the SDC's ``set_load`` needs.
2. Open an incremental global route and repair hold with a margin of
   12 ps, keeping 10 ps of setup margin.
3. Lock every placed cell that the repair did not add, resize or move,
   legalize, and unlock.
4. Destroy the wires of every net on the added, resized and moved cells,
   close the incremental global route and run detailed route.
5. Stop if any special wire of the supplies differs from before (the grid
   and the IR repair's straps), or if setup or hold is negative at any
   corner on the new extraction.

Over the 750 endpoints within 15 ps of hold at FF in R11's sign-off run,
the ECO's timing read between 0.6 ps below and 2.7 ps above sign-off. Flat
timing at the top is expected to read hold inside a block 4 to 6 ps worse
than the block alone. The margin of 12 ps covers both and leaves 3.3 ps
for the wires of the new cells.

3 Results
---------

The ECO took about 10 s and printed:

.. code-block:: text

   eco: 541 cells added, 82 resized or moved, 0 removed
   eco: 1251 nets routed again

Its changes are listed below.

===========================  ===============================================
change                       detail
===========================  ===============================================
cells added                  539 BUFx2_ASAP7_75t_R, 2 BUFx4_ASAP7_75t_R
cells resized                76 hold buffers from BUFx2 to BUFx4, 2 repair
                             buffers from BUFx3 to BUFx2
cells moved by the repair    4, by one or two sites (one flop, two hold
                             buffers, one AND4)
endpoints repaired           171 under the margin before the repair
nets routed again            1,251, with 0 router violations
supply wiring                unchanged
===========================  ===============================================

The first whole run ended in ``SIGNOFF PASS psb_slice: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults``. The second
passed the same checks, with ``record`` not applicable, and wrote its
figures, which equal the first run's, to runs/signoff.csv. The shift mode
read the same hold as the functional mode at every corner. The figures of
R11's whole run and of ``signoff_slice`` are compared below.

========================  ==============  ==============
figure                    R11             R12
========================  ==============  ==============
hold, FF                  -0.8 ps         +10.8 ps
hold, TT                  +5.8 ps         +19.9 ps
hold, SS                  +10.5 ps        +31.4 ps
setup, SS                 +35.1 ps        +35.0 ps
setup, TT                 +201.8 ps       +180.2 ps
setup, FF                 +246.4 ps       +230.9 ps
placed cells              18,739          19,280
cell area                 2,689.0 um2     2,730.7 um2
utilization               60.8%           61.3%
wire length               145,684 um      146,290 um
power, virus window       34.3 mW         34.4 mW
IR drop, worst rail       0.208%          0.208%
clock skew                20.9 ps         20.6 ps
flow report, FF hold      +6.6 ps         +13.1 ps
ECO timing, FF hold       +1.9 ps         +12.4 ps
========================  ==============  ==============

The worst hold endpoint is now ``fill_data_q[23]`` at +10.8 ps. Over the
2,356 endpoints within 20 ps of hold at FF in ``signoff_slice``, a fresh
read of the ECO's timing lay between 2.6 ps below and 2.6 ps above
sign-off.

The views were rebuilt from the new layout. Each is written in a session
with its own corner's libraries only, from the SDC less its
``set_driving_cell`` line. The clock-to-output of ``drain_data[0]`` at the
smallest load reads 316 ps at SS, 229 ps at TT and 180 ps at FF.

After the runs, the ECO script's comments and its last check were reworded.
The rebuild with the final script gave final.def, final.gds and the views
byte for byte as signed off.

4 Not checked
-------------

Flat timing of the top with this slice has not run, and the top was not
rebuilt on the new views, so the 6 ps allowance for flat timing is assumed,
not measured. The ECO repairs in the functional mode only, and the shift
mode was judged by sign-off alone. The final stage still reads the
constraints before the parasitics, so its report reads +13.1 ps of hold at
FF where sign-off reads +10.8 ps. The router's 14 uncounted shorts between
the M5 straps and the kept-position blockages remain as in R11.

The whole sign-off was run again on the same slice from the main checkout
at commit 707f3fe, with the die-area goal added: SIGNOFF PASS, 28 checks,
and the figures in runs/signoff.csv unchanged.

The routed slice of this run is shown below; the top of run R13 was built
on it, and flat timing there read +24.8 ps of setup at SS and +13.1 ps of
hold at FF across the slices.

.. image:: r12_slice_routed.png
   :width: 300
   :alt: routed slice, two banks of four macros and the lanes between them
