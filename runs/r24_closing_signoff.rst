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

7 Worst paths
-------------

The worst paths of this run's sign-off are listed below, the slice first
and then the top. The tables are the output of scripts/worst_paths.py, run
on copies of the two sign-off folders of this run (report.json, and
setup.rpt at SS and hold.rpt at FF of each mode). Each path is the worst of
its report, and the script stops unless its slack equals the figure that
report.json gives for that mode and corner, as it does for all eight paths.
A clock arrival is counted from the clock edge at the source. A stage's
delay includes the wire that leads to it. In the top, a slice's timing view
stands for its flip-flops, so a path into a slice ends at the slice's pins.

Mode ``func`` of ``psb_slice``, the worst of the 5 paths of the SS setup
report and of the 5 paths of the FF hold report:

==============  =================================================================================================
                setup, SS
==============  =================================================================================================
start           ``u_datapath.operand_addend[224]$_DFF_P_``, flip-flop on ``clk``
end             ``u_datapath.g_lane[7].u_lane.g_single.u_adder.align_smaller[0]$_DFF_P_/D``, flip-flop on ``clk``
path group      ``clk``
slack           +35.0 ps
launch clock    241.3 ps at ``u_datapath.operand_addend[224]$_DFF_P_/CLK``
capture clock   206.6 ps at ``u_datapath.g_lane[7].u_lane.g_single.u_adder.align_smaller[0]$_DFF_P_/CLK``
stage 1         74.7 ps, ``u_datapath.operand_addend[224]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
stage 2         67.4 ps, ``_23634_/Y`` (AO332x1_ASAP7_75t_R)
stage 3         46.2 ps, ``_17221_/Y`` (OA211x2_ASAP7_75t_L)
==============  =================================================================================================

==============  ===================================================
                hold, FF
==============  ===================================================
start           ``fill_data[23]``, input port on ``clk``
end             ``fill_data_q[23]$_DFF_P_/D``, flip-flop on ``clk``
path group      ``clk``
slack           +10.8 ps
launch clock    input port, external delay 0.0 ps
capture clock   147.7 ps at ``fill_data_q[23]$_DFF_P_/CLK``
stage 1         16.4 ps, ``hold2078/Y`` (BUFx4_ASAP7_75t_R)
stage 2         11.8 ps, ``hold2076/Y`` (BUFx2_ASAP7_75t_R)
stage 3         11.7 ps, ``hold2077/Y`` (BUFx2_ASAP7_75t_R)
==============  ===================================================

Mode ``shift`` of ``psb_slice``, the worst of the 5 paths of the SS setup
report and of the 5 paths of the FF hold report:

==============  ===========================================================
                setup, SS
==============  ===========================================================
start           ``mbist_start``, input port on ``scan_clk``
end             ``u_bist.row[2]$_SDFFE_PP0P_/D``, flip-flop on ``scan_clk``
path group      ``scan_clk``
slack           +4633.8 ps
launch clock    input port, external delay 5000.0 ps
capture clock   211.8 ps at ``u_bist.row[2]$_SDFFE_PP0P_/CLK``
stage 1         58.2 ps, ``_17085_/Y`` (OA331x1_ASAP7_75t_SL)
stage 2         53.7 ps, ``_17088_/Y`` (AND4x2_ASAP7_75t_SL)
stage 3         48.8 ps, ``_17101_/Y`` (AO332x1_ASAP7_75t_L)
==============  ===========================================================

==============  ========================================================
                hold, FF
==============  ========================================================
start           ``fill_data[23]``, input port on ``scan_clk``
end             ``fill_data_q[23]$_DFF_P_/D``, flip-flop on ``scan_clk``
path group      ``scan_clk``
slack           +10.8 ps
launch clock    input port, external delay 0.0 ps
capture clock   147.7 ps at ``fill_data_q[23]$_DFF_P_/CLK``
stage 1         16.4 ps, ``hold2078/Y`` (BUFx4_ASAP7_75t_R)
stage 2         11.8 ps, ``hold2076/Y`` (BUFx2_ASAP7_75t_R)
stage 3         11.7 ps, ``hold2077/Y`` (BUFx2_ASAP7_75t_R)
==============  ========================================================

Mode ``func`` of ``kiskadee_psb``, the worst of the 15 paths of the SS setup
report and of the 10 paths of the FF hold report:

==============  ===========================================================================
                setup, SS
==============  ===========================================================================
start           ``u_fill_fifo.core_flit_data[20]$_DFF_P_``, flip-flop on ``clk``
end             ``u_slot_manager.tail[8]$_DFF_P_/D``, flip-flop on ``clk``
path group      ``clk``
slack           +82.1 ps
launch clock    573.3 ps at ``u_fill_fifo.core_flit_data[20]$_DFF_P_/CLK``
capture clock   490.0 ps at ``u_slot_manager.tail[8]$_DFF_P_/CLK``
stage 1         73.0 ps, ``u_fill_fifo.core_flit_data[20]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
stage 2         54.1 ps, ``_33363_/Y`` (OR4x2_ASAP7_75t_SL)
stage 3         48.0 ps, ``_35010_/CON`` (FAx1_ASAP7_75t_R)
==============  ===========================================================================

==============  ============================================================================
                hold, FF
==============  ============================================================================
start           ``u_spine.g_row[2].skid_data[251]$_DFF_P_``, flip-flop on ``clk``
end             ``u_spine.far_data[91]$_DFF_P_/SI``, flip-flop on ``clk``
path group      ``clk``
slack           +4.0 ps
launch clock    276.5 ps at ``u_spine.g_row[2].skid_data[251]$_DFF_P_/CLK``
capture clock   331.7 ps at ``u_spine.far_data[91]$_DFF_P_/CLK``
stage 1         30.9 ps, ``u_spine.g_row[2].skid_data[251]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
stage 2         22.0 ps, ``rebuffer23447/Y`` (BUFx4_ASAP7_75t_R)
==============  ============================================================================

Mode ``shift`` of ``kiskadee_psb``, the worst of the 9 paths of the SS setup
report and of the 9 paths of the FF hold report:

==============  ==================================================
                setup, SS
==============  ==================================================
start           ``scan_in[13]``, input port on ``scan_clk``
end             ``u_slice3/scan_in[1]``, flip-flop on ``scan_clk``
path group      ``scan_clk``
slack           +4371.7 ps
launch clock    input port, external delay 4000.0 ps
capture clock   373.8 ps at ``u_slice3/clk``
stage 1         78.0 ps, ``rebuffer37433/Y`` (BUFx2_ASAP7_75t_R)
stage 2         73.1 ps, ``rebuffer37427/Y`` (BUFx2_ASAP7_75t_R)
stage 3         70.9 ps, ``rebuffer37428/Y`` (BUFx2_ASAP7_75t_R)
==============  ==================================================

==============  ============================================================================
                hold, FF
==============  ============================================================================
start           ``u_spine.g_row[2].skid_data[251]$_DFF_P_``, flip-flop on ``scan_clk``
end             ``u_spine.far_data[91]$_DFF_P_/SI``, flip-flop on ``scan_clk``
path group      ``scan_clk``
slack           +4.0 ps
launch clock    337.7 ps at ``u_spine.g_row[2].skid_data[251]$_DFF_P_/CLK``
capture clock   401.1 ps at ``u_spine.far_data[91]$_DFF_P_/CLK``
stage 1         30.9 ps, ``u_spine.g_row[2].skid_data[251]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
stage 2         22.0 ps, ``rebuffer23447/Y`` (BUFx4_ASAP7_75t_R)
==============  ============================================================================

In the top's worst setup path the launch clock reaches its flip-flop
through the fill FIFO's head gate 83.3 ps after the capture clock reaches
the endpoint, so skew costs the path 83.3 ps. The worst hold path of the
top, the same in both modes, ends on the scan input of a spine register,
which ``func`` keeps timed under its case analysis. The script was seen to
stop on a report cut inside a path (``make worst-paths-case``):

.. code-block:: text

   worst_paths: FAIL tests/cases/worst_paths_truncated/timing/func/SS/setup.rpt: the path at line 1 ends before its slack line
